# ============================================================================
# views.tcl: the grade top's abstract and timing view of a corner
# ============================================================================

source flow/common/platform.tcl
source flow/top/settings.tcl

set corner [setting_from_env CORNER slow]
set views  [setting_from_env TOP_VIEWS $build_dir/views]
set logs   [setting_from_env TOP_LOGS $build_dir/logs]
file mkdir $views $logs

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output
read_libraries [list $corner] [list $part_views/hist_part_CORNER.lib]
read_db $build_dir/6_final.odb

# The grade's own extraction at the sign-off's RC of this corner
set spef $build_dir/6_final_$corner.spef
if {![file exists $spef]} {
  error "views.tcl: no parasitics $spef"
}
read_spef $spef

# Driving cells name the slow library and would be counted into every arc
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
