# ============================================================================
# final.tcl: hist_part final database, netlist and parasitics
# ============================================================================

source flow/common/platform.tcl
source flow/common/extract.tcl
source flow/part/settings.tcl

read_libraries {slow fast}
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------------

check_placement
save_stage $build_dir/6_final
write_verilog $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

restore_cut_resistances
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final_nominal.spef
foreach corner {slow typ fast} {
  write_corner_spef $build_dir/6_final_nominal.spef $corner $build_dir/6_final_$corner.spef
}
file delete $build_dir/6_final_nominal.spef
