# ============================================================================
# global_place.tcl: first global placement of the top
# ============================================================================

source flow/top/common.tcl

load_checkpoint 2_floorplan

set_routing_layers -signal $min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.3

global_placement -timing_driven -density $place_density

save_checkpoint 3_1_global_place
