# ============================================================================
# global_route.tcl: hist_part global routing and antenna repair
# ============================================================================

source flow/common/platform.tcl
source flow/part/settings.tcl

read_libraries {slow fast}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Metal2 and Metal3 keep room for pin access. Metal4 carries no pins, and
# in the upper gap it and Metal2 are the only ways north for the 210 or so
# nets between the lane channel and the logic region. At 0.3 on Metal4 the
# gap overflowed by about 1,100 tracks, at 0 it fits. The horizontal edges
# at the gap's north corners clear with 0.15 on Metal5.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} {
  Metal2 0.25
  Metal3 0.30
  Metal4 0.00
  Metal5 0.15
} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set reports $build_dir/reports
file mkdir $reports

global_route -congestion_report_file $reports/5_1_grt_congestion.rpt

# ----------------------------------------------------------------------------
# Hold on routed estimates
# ----------------------------------------------------------------------------

# The tree stage left 0.1 ns of hold on placed wires, and the SRAM inputs
# lost about 0.06 ns of it from these estimates to extraction at the fast
# corner. Here every end gets 0.1 ns again, and the SRAM clock pins 0.1 ns
# of hold uncertainty beyond the constraints' 0.05 ns, for this repair
# alone. The new cells are routed incrementally.
set hold_margin 0.1
set sram_hold_extra 0.1

set_clock_uncertainty -hold [expr {0.05 + $sram_hold_extra}] [get_pins *.u_macro/?_CLK]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion.rpt
unset_clock_uncertainty -hold [get_pins *.u_macro/?_CLK]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The margin covers the longer wires that detailed routing may draw
set antenna_cell    sg13g2_antennanp
set antenna_margin  30

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
global_connect
check_antennas -report_file $reports/5_1_grt_antenna.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

set summary $reports/5_1_grt_summary.rpt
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

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_stage $build_dir/5_1_grt
