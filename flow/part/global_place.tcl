# ============================================================================
# global_place.tcl: hist_part first global placement
# ============================================================================

source flow/common/platform.tcl
source flow/part/settings.tcl

load_stage $build_dir/2_floorplan.odb {slow fast} $sdc_file

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

if {$timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}

report_design_area
save_stage $build_dir/3_1_global 0
