# ============================================================================
# fill.tcl: fill the rows again and check the routed top
# ============================================================================

source flow/eco1/common.tcl

load_checkpoint eco_8_antenna
use_mode flow
set block [ord::get_db_block]

supply_rules

# Decap cells break the kit's rule M1.b, so the rows take plain fill alone.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

proc count_markers {file} {
  set in [open $file]
  set count [regexp -all -line {^violation type:} [read $in]]
  close $in
  return $count
}

drt::check_drc -output_file $build_dir/reports/route_check_drc.rpt
set markers  [count_markers $build_dir/reports/route_check_drc.rpt]
set antennas [check_antennas -report_file $build_dir/reports/antenna_final.rpt]
set opens    [check_wiring]

set summary [open $build_dir/reports/route_checks.rpt w]
puts $summary [format "router markers  %6d" $markers]
puts $summary [format "antenna nets    %6d" $antennas]
puts $summary [format "wiring faults   %6d" $opens]
close $summary

# The top's own final stage reads the routed and filled database under this
# name, so the ECO ends with the released script
save_checkpoint 5_route

if {$markers != 0 || $antennas != 0 || $opens != 0} {
  error "the ECO left $markers markers, $antennas antenna violations and $opens wiring faults"
}
