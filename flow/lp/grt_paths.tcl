# ============================================================================
# grt_paths.tcl: hist_part_lp worst paths on the global routes
# ============================================================================

source flow/common/platform.tcl
source flow/part/settings.tcl

read_libraries {slow fast}
read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set reports $build_dir/reports
file mkdir $reports
set setup $reports/5_1_grt_setup.rpt
set hold  $reports/5_1_grt_hold.rpt
tee -quiet -file $setup {report_checks -path_delay max -group_path_count 20 -scenes slow -format end}
tee -quiet -append -file $setup \
  {report_checks -path_delay max -group_path_count 3 -scenes slow -fields {slew capacitance fanout}}
tee -quiet -file $hold {report_checks -path_delay min -group_path_count 20 -scenes fast -format end}
tee -quiet -append -file $hold \
  {report_checks -path_delay min -group_path_count 3 -scenes fast -fields {slew capacitance fanout}}
