# ============================================================================
# common.tcl: loading, saving and reporting for the top's stages
# ============================================================================

source flow/top/settings.tcl

file mkdir $build_dir/reports $build_dir/logs

# Conversions once the technology is read and dbu is set
proc to_dbu {um} {
  return [expr {round($um * $::dbu)}]
}

proc to_um {value} {
  return [expr {$value / double($::dbu)}]
}

proc need_file {path} {
  if {![file exists $path]} {
    error "missing input: $path"
  }
}

proc read_libraries {} {
  global corners cell_lib part_lib
  define_corners {*}$corners
  foreach corner $corners {
    need_file $part_lib($corner)
    read_liberty -corner $corner $cell_lib($corner)
    read_liberty -corner $corner $part_lib($corner)
  }
}

proc load_checkpoint {name} {
  global build_dir sdc_file platform_dir dont_use
  need_file $build_dir/$name.odb
  read_libraries
  read_db $build_dir/$name.odb
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
}

proc save_checkpoint {name args} {
  global build_dir
  write_db $build_dir/$name.odb
  if {"def" in $args} {
    write_def $build_dir/$name.def
  }
  if {"verilog" in $args} {
    write_verilog $build_dir/$name.v
  }
}

proc report_timing_summary {file mode {access w}} {
  global corners
  set out [open $file $access]
  foreach corner $corners {
    puts $out [format "%-5s %-5s setup %8.3f ns   hold %8.3f ns" $mode $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  close $out
}

# Partitions in the order of their instance names, west to east
proc partition_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::part_cell} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $::part_count} {
    error "expected $::part_count instances of $::part_cell, found [llength $found]"
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}
