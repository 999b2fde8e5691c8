# ============================================================================
# detail_place.tcl: repair and legal placement of the top
# ============================================================================

source flow/top/common.tcl

load_checkpoint 3_2_scan_stitch

set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_routing_layers -signal $min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.3

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
source flow/common/flow_rules.tcl
remove_dead_buffers
detailed_placement
check_placement -verbose

check_flow_rules

global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_timing_summary $build_dir/reports/place_slack.rpt flow
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} \
    -format full_clock > $build_dir/reports/place_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 \
    -format full_clock > $build_dir/reports/place_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_drv.rpt
report_design_area > $build_dir/reports/place_area.rpt

# scan_en must reach its loads through a buffer tree, not straight from the port.
set tree [open $build_dir/reports/scan_en_tree.rpt w]
set level [list [[$block findBTerm scan_en] getNet]]
for {set depth 0} {[llength $level] > 0} {incr depth} {
  set widest 0
  set next {}
  foreach net $level {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {![string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
  }
  puts $tree [format "level %d: %5d nets, widest fanout %3d" $depth [llength $level] $widest]
  set level $next
}
close $tree

save_checkpoint 3_place def verilog

# The flow's constraints time the test ports at the functional period, so
# the two signed-off modes are added to the summary for comparison.
foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  read_sdc $sdc_file
  report_timing_summary $build_dir/reports/place_slack.rpt $mode a
}
