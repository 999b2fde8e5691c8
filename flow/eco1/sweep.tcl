# ============================================================================
# sweep.tcl: remove the gates that the replaced cones left without loads
# ============================================================================

source flow/eco1/common.tcl

load_checkpoint eco_3_scan
set block [ord::get_db_block]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Only plain gates go: registers, blocks, clock cells and ties stay even
# without loads, and the sign-off lists them.
proc sweepable {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {_(s?df|dll|lgcp|slgcp|tie)} $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
      return 0
    }
  }
  return 1
}

need_file $build_dir/replaced_nets.txt
set in [open $build_dir/replaced_nets.txt]
set queue [lmap name [split [string trim [read $in]] \n] {$block findNet $name}]
close $in

set removed {}
set touched {}
while {$queue ne ""} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[load_count $net] > 0} {
    lappend touched $net
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    if {![sweepable $inst]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    lappend queue {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set out [open $build_dir/reports/sweep.rpt w]
puts $out "# Gates removed from the replaced cones"
foreach line $removed {
  puts $out $line
}
close $out
puts "eco: [llength $removed] gates removed"

write_touched sweep $touched

global_route -end_incremental
save_checkpoint eco_4_sweep
