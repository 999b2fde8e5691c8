# ============================================================================
# global_route.tcl: partition antennas and global routing of the top
# ============================================================================

source flow/top/common.tcl
source flow/top/timing.tcl

load_checkpoint 4_cts
use_mode flow

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set diode_cell  sg13g2_antennanp
set clock_layer Metal3
set hold_margin 0.05

# ----------------------------------------------------------------------------
# Diodes at the partitions
# ----------------------------------------------------------------------------

# The router and check_antennas see the partition only through its
# abstract, which the kit's deck does not read. Each partition input gets a
# diode beside its pin, and each top gate that a partition output drives a
# diode beside the gate.
set diode_master [$db findMaster $diode_cell]
set diodes {}

proc add_diode {net x y} {
  global block diode_master diodes
  set name "partition_diode_[llength $diodes]"
  set inst [odb::dbInst_create $block $diode_master $name]
  $inst setLocation [expr {$x - [$diode_master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  lappend diodes $name
}

set row [to_dbu $row_height]
foreach part [partition_insts] {
  set box [$part getBBox]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x   [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y   [expr {[$pin yMin] <= [$box yMin] ? [$box yMin] - $row : [$box yMax]}]
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] getName] eq $part_cell} {
          continue
        }
        lassign [$inst getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "partition diodes: [llength $diodes]"
set_dont_touch [get_cells $diodes]

global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Metal2 carries most pin access and Metal3 the short runs in the strips, so
# both are reserved more than the long layers above.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layer-$max_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_layer 0.15

global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_modes $build_dir/reports/grt_slack_first.rpt

# Repair on global routes, where setup or hold still fail
global_route -start_incremental
repair_design
use_mode func
repair_timing -setup -setup_margin $setup_margin
use_mode flow
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

repair_antennas $diode_cell -ratio_margin 20
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
use_mode func
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock \
    > $build_dir/reports/grt_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock \
    > $build_dir/reports/grt_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/grt_drv.rpt

save_checkpoint 5_1_global_route

report_modes $build_dir/reports/grt_slack.rpt
