# ============================================================================
# views.tcl: hist_top abstract, timing view and parasitics of a corner
# ============================================================================

source flow/common/platform.tcl
source flow/common/extract.tcl
source flow/top/settings.tcl

set corner [setting_from_env CORNER slow]
set views  [setting_from_env TOP_VIEWS $build_dir/views]
set logs   [setting_from_env TOP_LOGS $build_dir/logs]
file mkdir $views $logs

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output
read_libraries [list $corner] [list $part_views/hist_part_CORNER.lib]
read_db $build_dir/6_final.odb

# The top is extracted once with the nominal rules. The slow and fast
# parasitics scale its capacitance by the kit's spread, as the partition's
# do, and are handed off with the views.
if {$corner eq "typ"} {
  set spef $build_dir/6_final.spef
} else {
  set spef $views/hist_top_$corner.spef
  write_corner_spef $build_dir/6_final.spef $corner $spef
}
read_spef $spef

# The driving cells of the SDC name the slow library and would be counted
# into every arc, so they are left out
set ::clock_tree_built 1
read_constraints_without $sdc_file {set_driving_cell} $logs/views_$corner.sdc
set_propagated_clock [all_clocks]

# Read again, since the timer keeps the wires it reduced before set_load
read_spef $spef

# The arcs hold the top's own tree from its clock ports, and no source
# latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hist_top_$corner $views/hist_top_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/hist_top.lef
}
