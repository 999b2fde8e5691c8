# ============================================================================
# route.tcl: detailed routing and filling of the top
# ============================================================================

source flow/top/common.tcl
source flow/top/timing.tcl

load_checkpoint 5_1_global_route
use_mode flow

set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Decap cells break the kit's rule M1.b, so the rows take plain fill alone.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer \
  -output_drc $build_dir/reports/route_drc.rpt \
  -verbose 1

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

proc count_markers {file} {
  set in [open $file]
  set count [regexp -all -line {^violation type:} [read $in]]
  close $in
  return $count
}

drt::check_drc -output_file $build_dir/reports/route_check_drc.rpt
set markers  [count_markers $build_dir/reports/route_check_drc.rpt]
set antennas [check_antennas -report_file $build_dir/reports/antenna.rpt]

set summary [open $build_dir/reports/route_checks.rpt w]
puts $summary [format "router markers  %6d" $markers]
puts $summary [format "antenna nets    %6d" $antennas]
close $summary

save_checkpoint 5_route def

if {$markers != 0 || $antennas != 0} {
  error "routing left $markers markers and $antennas antenna violations"
}
