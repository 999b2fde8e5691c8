# ============================================================================
# repair.tcl: timing of ECO 4's change, repair of its new gate
# ============================================================================

source flow/eco4/common.tcl

load_checkpoint eco_2_insert
set block [ord::get_db_block]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# New and changed nets are estimated from their global routes, and every
# other net keeps the sign-off's parasitics, read after the estimate. The
# mode is read again after both, since the port budgets follow the clock
# arrival at reading.
proc timing_mode {mode} {
  use_mode $mode
  estimate_parasitics -global_routing
  read_signoff_parasitics
  use_mode $mode
}

proc eco_report {file access} {
  set out [open $file $access]
  foreach mode {func flow} {
    timing_mode $mode
    foreach corner $::corners {
      puts $out [format "%-5s %-5s setup %8.3f ns   hold %8.3f ns" $mode $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    foreach register $::changed_registers {
      foreach kind {max min} {
        set corner [expr {$kind eq "max" ? "slow" : "fast"}]
        foreach pin [get_pins -quiet [list $register/D $register/GATE]] {
          foreach path [find_timing_paths -to $pin -path_delay $kind -scenes $corner] {
            puts $out [format "%-5s %-5s %-3s to %-40s %8.3f ns" $mode $corner $kind [get_full_name $pin] \
              [get_property $path slack]]
          }
        }
      }
    }
  }
  close $out
}

eco_report $build_dir/reports/repair_slack.rpt w

# ----------------------------------------------------------------------------
# Repair of the new cells only
# ----------------------------------------------------------------------------

set new_cells [eco_insts]
set held_insts {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set new_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend new_nets [$iterm getNet]
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {$net ni $new_nets && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

timing_mode func
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
timing_mode flow
repair_timing -hold -hold_margin $eco_hold_margin

foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

set new_cells [eco_insts]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    lappend new_cells $inst
  }
}
set locked [lock_start_cells $new_cells]
detailed_placement -max_displacement $eco_displacement
unlock_cells $locked
check_placement -verbose

eco_report $build_dir/reports/repair_slack.rpt a

set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [$iterm getNet]
    }
  }
}
write_touched repair $touched

# ECO 1's routing, antenna and fill steps follow, and read this checkpoint
global_route -end_incremental
save_checkpoint eco_6_repair
