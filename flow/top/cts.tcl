# ============================================================================
# cts.tcl: clock trunk, clock trees and repair of the top
# ============================================================================

source flow/top/common.tcl
source flow/top/timing.tcl

load_checkpoint 3_place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Clock nets above the leaves keep off Metal2, which the pins in the strips
# need, and so take the thicker layers on the long trunk runs.
set clock_layer Metal3
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.3

set trunk_cell    sg13g2_buf_16
set delay_cell    sg13g2_buf_4
set segment_max   460.0
set north_segment 2000.0
set trunk_row     4
set hold_margin   0.05

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Sign-off wants a buffer at every port that switches, and the pixel inputs
# would otherwise run straight into the partitions with no cell to hold them.
# Clock ports and the test ports held by case analysis are left out.
buffer_ports -inputs -outputs
detailed_placement

# ----------------------------------------------------------------------------
# Trunk geometry
# ----------------------------------------------------------------------------

set core     [$block getCoreArea]
set row      [to_dbu $row_height]
set site     [to_dbu $site_width]
set parts    [partition_insts]
set trunk_y  [expr {[$core yMin] + $trunk_row * $row}]
set part_box [[lindex $parts 0] getBBox]

# Leaves stand in the last row below the partitions, the tap in the first
# row above them.
set leaf_y [$core yMin]
set tap_y  [$core yMax]
foreach site_row [$block getRows] {
  set row_box [$site_row getBBox]
  if {[$row_box yMax] <= [$part_box yMin]} {
    set leaf_y [expr {max($leaf_y, [$row_box yMin])}]
  } elseif {[$row_box yMin] >= [$part_box yMax]} {
    set tap_y [expr {min($tap_y, [$row_box yMin])}]
  }
}

proc channel_middle {left right} {
  return [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
}

set centre_x [channel_middle [lindex $parts 1] [lindex $parts 2]]
set west_x   [channel_middle [lindex $parts 0] [lindex $parts 1]]
set east_x   [channel_middle [lindex $parts 2] [lindex $parts 3]]

set core_port [$block findBTerm core_clk]
set root_net  [$core_port getNet]
set port_box  [$core_port getBBox]
set port_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

# ----------------------------------------------------------------------------
# Trunk cells
# ----------------------------------------------------------------------------

proc snap {value step} {
  return [expr {($value / $step) * $step}]
}

# A cell is placed with its middle at x on the row that starts at y
proc add_buffer {name master_name x y input} {
  global db block site
  set master [$db findMaster $master_name]
  set inst   [odb::dbInst_create $block $master $name]
  $inst setLocation [snap [expr {$x - [$master getWidth] / 2}] $site] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $inst
}

proc out_net {inst} {
  return [[$inst findITerm X] getNet]
}

# Repeaters at equal steps from one point to another along x, then y, the
# last one at the end point. Returns the last cell.
proc add_run {stem from_x from_y to_x to_y input {segment 0}} {
  global segment_max dbu
  if {$segment == 0} {
    set segment $segment_max
  }
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count  [expr {max(1, int(ceil($length / ($segment * $dbu))))}]
  set net    $input
  for {set index 1} {$index <= $count} {incr index} {
    set way [expr {double($length) * $index / $count}]
    set run_x [expr {abs($to_x - $from_x)}]
    if {$way <= $run_x} {
      set x [expr {$from_x + round($way) * ($to_x >= $from_x ? 1 : -1)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + round($way - $run_x) * ($to_y >= $from_y ? 1 : -1)}]
    }
    set name [expr {$index == $count ? $stem : "${stem}_$index"}]
    set inst [add_buffer $name $::trunk_cell $x [snap_row $y] $net]
    set net  [out_net $inst]
  }
  return $inst
}

proc snap_row {y} {
  global core row
  return [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
}

# ----------------------------------------------------------------------------
# Sinks of the core clock
# ----------------------------------------------------------------------------

set part_pins {}
set top_sinks {}
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $part_cell} {
    lappend part_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
}
if {[llength $part_pins] != $part_count} {
  error "core_clk reaches [llength $part_pins] partition pins, not $part_count"
}
foreach iterm [concat $part_pins $top_sinks] {
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The corner run starts one row above the port and runs east to the middle
# of the south strip. Runs of equal length then go west and east to the
# middles of the partition pairs. The run north through the middle channel
# has no repeater, so that the channel needs no cells.
set root [add_buffer clock_trunk_root $trunk_cell $port_x [snap_row [expr {[$core yMin] + $row}]] $root_net]

set centre [add_run clock_trunk_centre $port_x $trunk_y $centre_x $trunk_y [out_net $root]]
set west   [add_run clock_trunk_west $centre_x $trunk_y $west_x $trunk_y [out_net $centre]]
set east   [add_run clock_trunk_east $centre_x $trunk_y $east_x $trunk_y [out_net $centre]]
set tap    [add_run clock_trunk_tap $centre_x $trunk_y $centre_x $tap_y [out_net $centre] $north_segment]

set index 0
foreach iterm $part_pins {
  set inst [$iterm getInst]
  set box  [$iterm getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set pair [expr {[lsearch $parts $inst] < 2 ? $west : $east}]
  set leaf [add_buffer clock_trunk_leaf_$index $trunk_cell $x $leaf_y [out_net $pair]]
  $iterm connect [out_net $leaf]
  incr index
}

set tap_net [out_net $tap]

foreach iterm $top_sinks {
  $iterm connect $tap_net
}

set trunk_cells [lmap inst [$block getInsts] {
  expr {[string match clock_trunk_* [$inst getName]] ? [$inst getName] : [continue]}
}]
puts "clock trunk: [llength $trunk_cells] buffers"

# ----------------------------------------------------------------------------
# Trees below the tap and on the ring clock
# ----------------------------------------------------------------------------

# With -clk_nets only the listed nets get a tree, and a net behind a clock
# gate is not walked into, so every gated net is listed as well.
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set gclk [$inst findITerm GCLK]
    if {[$iterm isInputSignal] && $gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
      lappend found [[$gclk getNet] getName]
    }
  }
  return $found
}

set ring_net  [[$block findBTerm ring_clk] getNet]
set root_nets [list [$tap_net getName] [$ring_net getName]]
set gated     [concat [gated_nets $tap_net] [gated_nets $ring_net]]
set tree_nets [concat $root_nets $gated]
puts "clock trees on: $tree_nets"

set_dont_touch [get_cells $trunk_cells]

# The gated trees are built first. The trees above them then count the time
# behind each gate and are balanced against it, which one call with all the
# nets does not do.
set tree_options [list -sink_clustering_size 8]
clock_tree_synthesis -clk_nets $gated {*}$tree_options
clock_tree_synthesis -clk_nets $root_nets {*}$tree_options

# The tree builder leaves clocks of a few registers without a tree, which
# sign-off counts as no tree, so each such net gets one buffer.
foreach name $gated {
  set net [$block findNet $name]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK GATE_N}} {
      incr direct
    }
  }
  if {$direct > 0 && $direct <= 10} {
    insert_buffer -net $name -buffer_cell sg13g2_buf_4 -buffer_name clock_small_$direct -net_name ${name}_tree
    puts "clock net $name: one buffer for $direct registers"
  }
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance of the partitions against the top
# ----------------------------------------------------------------------------


# One buffer more ahead of the given trunk cells, beside each of them
proc lengthen {cells} {
  global block delay_cell
  foreach inst $cells {
    set input [[$inst findITerm A] getNet]
    set box   [$inst getBBox]
    set index [llength [lsearch -all -glob [lmap other [$block getInsts] {$other getName}] clock_trunk_delay_*]]
    set extra [add_buffer clock_trunk_delay_$index $delay_cell [$box xMin] [$box yMin] $input]
    unset_dont_touch [get_cells [$inst getName]]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect [out_net $extra]
    set_dont_touch [get_cells [list [$inst getName] [$extra getName]]]
  }
}

# The pair buffers are lengthened while the partitions come early, and the
# tap while the top comes early, until the means lie within half a step.
set balance [open $build_dir/reports/cts_balance.rpt w]
for {set round 0} {$round < 40} {incr round} {
  lassign [clock_arrivals core_clk slow] top part
  set offset [expr {[mean $top] - [mean $part]}]
  puts $balance [format "round %2d: top %.3f to %.3f, mean %.3f; partitions %.3f to %.3f, mean %.3f; offset %+.3f ns" \
    $round [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] [mean $top] \
    [tcl::mathfunc::min {*}$part] [tcl::mathfunc::max {*}$part] [mean $part] $offset]
  if {$round > 0} {
    set step [expr {max(0.02, abs($offset - $last_offset))}]
  } else {
    set step 0.08
  }
  if {abs($offset) <= $step / 2} {
    break
  }
  set last_offset $offset
  if {$offset > 0} {
    lengthen [list $west $east]
  } else {
    lengthen [list $tap]
  }
  detailed_placement
  estimate_parasitics -placement
}
close $balance

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the tree is built.
use_mode flow
estimate_parasitics -placement
repair_design
detailed_placement

use_mode func
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
use_mode flow
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set latency [open $build_dir/reports/cts_clocks.rpt w]
foreach corner $corners {
  puts $latency "corner $corner"
  with_output_to_variable text {report_clock_latency -scenes $corner -include_internal_latency -digits 3}
  puts $latency $text
  with_output_to_variable text {report_clock_skew -scenes $corner -include_internal_latency -digits 3}
  puts $latency $text
}
close $latency
report_clock_latency -include_internal_latency -digits 3
report_clock_skew -include_internal_latency -digits 3

set trunk_report [open $build_dir/reports/cts_trunk.rpt w]
foreach inst [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
    expr {[string match clock_trunk_* [$inst getName]] ? [list [$inst getName] $inst] : [continue]}}]] {
  lassign $inst name object
  set box [$object getBBox]
  set pin [get_pins $name/X]
  puts $trunk_report [format "%-24s %-16s %9.2f %8.2f um   slow arrival %6.3f ns   slew %6.3f ns" \
    $name [[$object getMaster] getName] \
    [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [late_arrival $pin core_clk slow] [get_property $pin slew_max_rise]]
}
close $trunk_report

use_mode func
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock \
    > $build_dir/reports/cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock \
    > $build_dir/reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/cts_drv.rpt
report_design_area > $build_dir/reports/cts_area.rpt

save_checkpoint 4_cts def

report_modes $build_dir/reports/cts_slack.rpt
