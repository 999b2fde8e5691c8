# ============================================================================
# cts.tcl: hist_part clock trees and timing repair
# ============================================================================

source flow/common/platform.tcl
source flow/part/settings.tcl

load_stage $build_dir/3_place.odb {slow fast} $sdc_file

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

# ----------------------------------------------------------------------------
# Upper gap
# ----------------------------------------------------------------------------

# Every wire between the lane channel and the logic region climbs through
# the upper gap on Metal2 and Metal4, and cells placed there take the Metal2
# tracks for their pins. The logic that stands in the gap moves to the
# channel or the logic region. The gap opens again for the tree, whose
# branch to the logic region needs buffers there, and later repairs place
# only a few cells in it.
proc sram_box {slot} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_cell} continue
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yMin]]
    dict set found [list [expr {$y > 100}] [expr {$x > 100}]] \
      [list $x $y [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  return [dict get $found $slot]
}

lassign [sram_box {1 0}] - upper_ly gap_lx upper_uy
lassign [sram_box {1 1}] gap_ux
set gap_blockage [create_blockage -region [list $gap_lx $upper_ly $gap_ux $upper_uy]]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets a cell of its own next to its pin. The clock
# inputs and the ports held by case analysis are left out.
estimate_parasitics -placement
buffer_ports -inputs -outputs
detailed_placement
odb::dbBlockage_destroy $gap_blockage

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too, so no leaf cluster
# may be larger. Without a skew bound the builder trades skew for slack,
# and the partition's share of the block's 0.8 ns must stay small.
set cluster_size 8
set tree_skew    0.15

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $tree_skew
report_cts

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which the
# SDC reads from the built tree
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The builder clocks the SRAMs ahead of the registers around them, by 0.04
# to 0.08 ns on placed wires and 0.12 to 0.19 ns once extracted. A buffer
# in front of both clock pins of every SRAM brings them back among the
# registers, and is kept from later repairs.
set balance_cell sg13g2_buf_1

proc late_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner $pin}
  regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late
  return $late
}

proc report_sram_clocks {} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival core_clk slow]
  foreach pin [get_pins *.u_macro/A_CLK] {
    puts [format "sram clock: %s leads the registers by %.3f ns" [get_full_name $pin] \
      [expr {$mean - [late_arrival $pin slow]}]]
  }
}

report_sram_clocks
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} continue
  set name   [$inst getName]
  set stem   [string map {\\ "" [ "" ] "" . _} [file rootname $name]]
  set buffer [insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $name/?_CLK] \
    -buffer_name ${stem}_clock_balance -net_name ${stem}_clock_balance]
  set_dont_touch $buffer
}
detailed_placement
report_sram_clocks

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The SRAM inputs need about 0.1 ns of hold beyond their Liberty checks, and
# the same margin is kept at every register
set hold_margin 0.1

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement

set clocks $reports/4_cts_clocks.rpt
tee -quiet -file $clocks report_cts
foreach corner {slow fast} {
  tee -append -quiet -file $clocks "puts {\nclock latency, $corner corner}"
  tee -append -quiet -file $clocks "report_clock_latency -scenes $corner"
  tee -append -quiet -file $clocks "puts {\nclock skew, $corner corner}"
  tee -append -quiet -file $clocks "report_clock_skew -scenes $corner"
}

set summary $reports/4_cts_summary.rpt
tee -quiet -file $summary report_design_area
tee -quiet -append -file $summary report_wns
tee -quiet -append -file $summary report_tns
tee -quiet -append -file $summary {report_tns -min}
foreach corner {slow fast} {
  tee -append -quiet -file $summary "puts {setup, $corner corner}"
  tee -append -quiet -file $summary "report_check_types -max_delay -scenes $corner"
  tee -append -quiet -file $summary "puts {hold, $corner corner}"
  tee -append -quiet -file $summary "report_check_types -min_delay -scenes $corner"
}
tee -quiet -file $reports/4_cts_setup.rpt \
  {report_checks -path_delay max -group_path_count 5 -scenes slow -fields {slew capacitance fanout}}
tee -quiet -file $reports/4_cts_hold.rpt \
  {report_checks -path_delay min -group_path_count 5 -scenes fast -fields {slew capacitance fanout}}
tee -quiet -file $reports/4_cts_limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -file $reports/4_cts_cells.rpt report_cell_usage

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_stage $build_dir/4_cts
