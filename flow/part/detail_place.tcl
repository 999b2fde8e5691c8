# ============================================================================
# detail_place.tcl: hist_part repair and detailed placement
# ============================================================================

source flow/common/platform.tcl
source flow/part/settings.tcl

load_stage $build_dir/3_2_scan_stitch.odb {slow fast} $sdc_file

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# repair_design also builds the tree of scan_en, which now reaches every flop
estimate_parasitics -placement
repair_design
detailed_placement

# Hold waits for the clock tree, since with ideal clocks it would pad paths
# that the tree's skew decides
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

source flow/common/flow_rules.tcl
check_flow_rules
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement

set summary $reports/3_place_summary.rpt
tee -quiet -file $summary report_design_area
tee -quiet -append -file $summary report_wns
tee -quiet -append -file $summary report_tns
tee -append -quiet -file $summary {report_tns -min}
foreach corner {slow fast} {
  tee -append -quiet -file $summary "puts {setup, $corner corner}"
  tee -append -quiet -file $summary "report_check_types -max_delay -scenes $corner"
  tee -append -quiet -file $summary "puts {hold, $corner corner}"
  tee -append -quiet -file $summary "report_check_types -min_delay -scenes $corner"
}
tee -quiet -file $reports/3_place_setup.rpt \
  {report_checks -path_delay max -group_path_count 20 -scenes slow -format end}
tee -quiet -file $reports/3_place_setup_paths.rpt \
  {report_checks -path_delay max -group_path_count 5 -scenes slow -fields {slew capacitance fanout}}
tee -quiet -file $reports/3_place_hold.rpt \
  {report_checks -path_delay min -group_path_count 20 -scenes fast -format end}
tee -quiet -file $reports/3_place_limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -file $reports/3_place_cells.rpt report_cell_usage

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_stage $build_dir/3_place
write_verilog $build_dir/3_place.v
