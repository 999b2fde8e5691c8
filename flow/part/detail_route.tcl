# ============================================================================
# detail_route.tcl: hist_part fill, detailed routing and checks
# ============================================================================

source flow/common/platform.tcl
source flow/part/settings.tcl

read_libraries {slow fast}
read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only, placed ahead of the router. The kit's decap cells break
# rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1

drt::check_drc -output_file $reports/5_route_check.rpt
set channel [open $reports/5_route_check.rpt r]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/5_route_antenna.rpt]
set opens    [check_wiring]
global_connect

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
save_stage $build_dir/5_route

# A dirty route stops the chain here. Make removes the database, and the
# DEF stays for a look.
set summary "route: $violations rule violations, $antennas antenna violations, $opens wiring faults"
set channel [open $reports/5_route_summary.rpt w]
puts $channel $summary
close $channel
puts $summary
if {$violations + $antennas + $opens > 0} {
  error $summary
}
