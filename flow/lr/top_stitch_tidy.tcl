# ============================================================================
# top_stitch_tidy.tcl: the ports' former nets and the placement regions off
# ============================================================================
#
# The released stitch moves each scan_out port from the net of its RTL
# tie-off to the chain's last net. Synthesis drives those tie-offs through
# a buffer a port (one tie cell serves nineteen loads), so the old net
# stays with the buffer on it and the port's name. Nothing reads it, but a
# later repair may take that buffer for one of its own and hang loads on
# it, and a netlist written from the DEF then gives the port's name to two
# nets, one of them with the chain's driver. Each net that carries a port's
# name and not that port is taken off here with the cells that drive
# nothing else, and the stage fails if one is left.
#
# The regions that held the slices and the exposure controller through
# global placement come off as well, as the partition's fences do, so that
# detailed placement, repair and the routed DEF carry none.

source flow/top/common.tcl

load_checkpoint 3_2_1_scan_stitch

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc drivers_of {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}
}

# A buffer, an inverter or a tie cell: one signal output, at most one input
proc is_simple {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
    } elseif {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$outputs == 1 && $inputs <= 1}]
}

set report [open $build_dir/reports/stitch_tidy.rpt w]

# ----------------------------------------------------------------------------
# Former port nets
# ----------------------------------------------------------------------------

set removed_nets  0
set removed_cells 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$block findNet $name]
  if {$net eq "NULL" || $net eq [$bterm getNet]} {
    continue
  }
  # Walk back from the former port net while each net has no load left
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net isSpecial] || [loads_of $net] > 0} {
      continue
    }
    set drivers [drivers_of $net]
    foreach driver $drivers {
      set inst [$driver getInst]
      if {![is_simple $inst]} {
        error "[$net getName]: driven by [$inst getName] ([[$inst getMaster] getName]), which is not a buffer or tie"
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend inputs [$iterm getNet]
        }
      }
      puts $report [format "removed %-24s %-16s driving %s" [$inst getName] [[$inst getMaster] getName] [$net getName]]
      odb::dbInst_destroy $inst
      incr removed_cells
      lappend queue {*}$inputs
    }
    puts $report "removed net [$net getName]"
    odb::dbNet_destroy $net
    incr removed_nets
  }
}

# No net other than a port's own may carry a port's name
set clashes {}
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    lappend clashes [$bterm getName]
  }
}
puts $report "former port nets: $removed_nets nets and $removed_cells cells removed, [llength $clashes] names left on other nets"
if {[llength $clashes] > 0} {
  close $report
  error "nets that carry a port's name and not the port: [join $clashes {, }]"
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

set regions 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr regions
}
if {[llength [$block getRegions]] > 0} {
  error "regions left after removal: [llength [$block getRegions]]"
}
puts $report "regions taken off: $regions"
close $report
puts [exec cat $build_dir/reports/stitch_tidy.rpt]

save_checkpoint 3_2_scan_stitch
