# ============================================================================
# scan_swap.tcl: hist_part flops to their scan twins
# ============================================================================

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/part/settings.tcl

# The swap runs before the power grid, because swapping cells under a built
# grid has crashed the stock flow on this kit
load_stage $build_dir/2_1_floorplan.odb {slow fast} $sdc_file

scan_swap scan_en

report_design_area
save_stage $build_dir/2_2_scan_swap 0
