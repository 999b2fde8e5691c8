# ============================================================================
# antenna.tcl: antenna check and repair of the rerouted nets
# ============================================================================

source flow/eco1/common.tcl

load_checkpoint eco_7_route
use_mode flow
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Each round repairs with diodes and routes again, three rounds at most
set violations [check_antennas -report_file $build_dir/reports/antenna_before.rpt]
set rounds 0
while {$violations > 0 && $rounds < 3} {
  incr rounds
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route \
    -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer \
    -output_drc $build_dir/reports/antenna_drc.rpt \
    -verbose 1
  set violations [check_antennas -report_file $build_dir/reports/antenna.rpt]
}
puts "eco: $violations antenna violations after $rounds repair rounds"
if {$violations != 0} {
  error "antenna repair left $violations violations"
}

save_checkpoint eco_8_antenna
