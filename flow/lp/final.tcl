# ============================================================================
# final.tcl: hist_part_lp final database, DEF and netlist
# ============================================================================

source flow/common/platform.tcl
source flow/part/settings.tcl

read_libraries {slow fast}
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# The parasitics come from flow/grade/extract.tcl on the DEF, in place of
# the released final stage's own extraction, which disagreed with sign-off
# (run 019, Flow Timing Against Sign-off)
check_placement
save_stage $build_dir/6_final
write_verilog $build_dir/6_final.v
