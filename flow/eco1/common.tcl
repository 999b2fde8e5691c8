# ============================================================================
# common.tcl: loading, lookup and locking for the ECO steps
# ============================================================================

source flow/eco1/settings.tcl
source flow/top/common.tcl
source flow/top/timing.tcl

# The sign-off's parasitics of the released top, at each corner
proc read_signoff_parasitics {} {
  foreach corner $::corners {
    need_file $::spef_file($corner)
    read_spef -corner $corner $::spef_file($corner)
  }
}

# Database names escape the brackets of bus bits
proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$::eco_prefix*" [$inst getName]] || [$inst getName] eq [string map {[ \\[ ] \\]} $::new_register]} {
      lappend found $inst
    }
  }
  return $found
}

# Every start cell is locked while new cells are legalized, and placed
# again afterwards, so that only new and resized cells move
proc lock_start_cells {keep} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst in $keep || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets whose pins change in a step are listed for the detailed route, one
# file a step
proc write_touched {step nets} {
  set out [open $::build_dir/touched_$step.txt w]
  foreach net [lsort -unique [lmap net $nets {$net getName}]] {
    puts $out $net
  }
  close $out
}

proc supply_rules {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}
