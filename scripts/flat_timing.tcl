# ============================================================================
# flat_timing.tcl: timing of the block across both levels
# ============================================================================

source flow/common/platform.tcl

set top_netlist  [env_or FLAT_TOP_NETLIST  build/hist_top/6_final.v]
set part_netlist [env_or FLAT_PART_NETLIST build/hist_part/6_final.v]
set top_spef     [env_or FLAT_TOP_SPEF     ""]
set part_spef    [env_or FLAT_PART_SPEF    ""]
set sdc_file     [env_or FLAT_SDC          constraints/hist_top.sdc]
set corners      [env_or FLAT_CORNERS      {slow fast}]
set report_dir   [env_or FLAT_REPORTS      build/checks/flat_timing]
set mode         [env_or SIGNOFF_MODE      func]

# The constraints read the mode from the environment
set ::env(SIGNOFF_MODE) $mode

proc need_input {path} {
  if {![file isfile $path]} {
    puts "flat_timing: missing input $path"
    exit 2
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach path [list $top_netlist $part_netlist $sdc_file] {
  need_input $path
}

define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# The partition's netlist comes first, so that the top's instances of
# hist_part link to it and not to a black box.
read_verilog $part_netlist
read_verilog $top_netlist
link_design -hier hist_top

set partitions {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "hist_part"} {
    lappend partitions [get_full_name $inst]
  }
}
set partitions [lsort $partitions]
if {[llength $partitions] == 0} {
  puts "flat_timing: no instance of hist_part in $top_netlist"
  exit 2
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# Without SPEF the wires count for nothing and the clocks stay ideal, which
# only serves before the clock tree is built.
set routed [expr {$top_spef ne ""}]
if {$routed} {
  foreach corner $corners {
    set top_file  [string map [list CORNER $corner] $top_spef]
    set part_file [string map [list CORNER $corner] $part_spef]
    need_input $top_file
    need_input $part_file
    read_spef -corner $corner $top_file
    foreach part $partitions {
      read_spef -corner $corner -path $part $part_file
    }
  }
}

# Behind a built tree the port budgets count from the mean clock arrival at
# the port registers, which the constraints find only with this flag set.
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$routed} {
  set_propagated_clock [all_clocks]
}

# clock_metrics.tcl loads the design here and measures on its own
if {[info exists ::flat_load_only] && $::flat_load_only} {
  return
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc end_text {end} {
  if {$end eq ""} {
    return "none"
  }
  return [format "%7.3f ns  %s -> %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

file mkdir $report_dir
set boundary [get_pins [lmap part $partitions {string cat $part /*}]]
set summary  [open $report_dir/$mode.txt w]
set failed   0

if {!$routed} {
  set note "flat_timing: $mode, no SPEF given, ideal clocks and no wire load"
  puts $note
  puts $summary $note
}

foreach corner $corners {
  set stem $report_dir/${mode}_$corner

  foreach {check delay} {setup max hold min} {
    set worst [worst_slack -$delay -corner $corner]
    set crossing [worst_end [find_timing_paths -through $boundary -path_delay $delay \
      -corner $corner -group_path_count 1 -sort_by_slack]]

    report_checks -path_delay $delay -corner $corner -group_path_count 5 \
      -fields {slew capacitance fanout} -digits 3 > ${stem}_$check.rpt
    report_checks -through $boundary -path_delay $delay -corner $corner -group_path_count 10 \
      -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 > ${stem}_${check}_crossing.rpt

    set line [format "%-5s %-4s %-5s worst %7.3f ns   crossing %s" $mode $corner $check $worst [end_text $crossing]]
    puts $line
    puts $summary $line
    if {$worst < 0} {
      set failed 1
    }
  }
}

close $summary
if {$failed} {
  puts "flat_timing: FAIL, negative slack in $mode"
  exit 1
}
puts "flat_timing: PASS, $mode"
