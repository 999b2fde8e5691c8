# ============================================================================
# place.tcl: legalize the new cells beside the return stage
# ============================================================================

source flow/eco1/common.tcl

load_checkpoint eco_4_sweep
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Legalization of new cells alone
# ----------------------------------------------------------------------------

set new_cells [eco_insts]
set locked    [lock_start_cells $new_cells]
detailed_placement -max_displacement $eco_displacement
unlock_cells $locked
check_placement -verbose

set moved {}
set out [open $build_dir/reports/place.rpt w]
puts $out [format "%-34s %-18s %10s %10s" cell master "x um" "y um"]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $out [format "%-34s %-18s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] [to_um $x] [to_um $y]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend moved [$iterm getNet]
    }
  }
}
close $out
write_touched place $moved

global_route -end_incremental
save_checkpoint eco_5_place
