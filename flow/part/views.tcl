# ============================================================================
# views.tcl: hist_part abstract and timing view of one corner
# ============================================================================

source flow/common/platform.tcl
source flow/part/settings.tcl

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output. The driving cells of the SDC name the slow
# library and would be counted into every arc, so they are left out.
set corner [env_or CORNER slow]
set views  $build_dir/views
file mkdir $views $build_dir/logs

read_libraries [list $corner]
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final_$corner.spef
set ::clock_tree_built 1
read_constraints_without $sdc_file {set_driving_cell} $build_dir/logs/views_$corner.sdc
set_propagated_clock [all_clocks]

# Read again, since the timer keeps the wires it reduced before set_load
read_spef $build_dir/6_final_$corner.spef

# The arcs hold the partition's own tree from its clock pins, and no source
# latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
