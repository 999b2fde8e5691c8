# ============================================================================
# flow_rules.tcl: stop a stage on broken constraints or placement
# ============================================================================

# Unconstrained endpoints, macros off the grid, outside the core or
# overlapping, and supply pins on no net each stop the stage. Constraints
# that match nothing are caught in the stage's log by make.
proc check_flow_rules {} {
  set block [ord::get_db_block]
  set faults {}

  # Unconstrained endpoints
  with_output_to_variable text {check_setup -unconstrained_endpoints}
  if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
    lappend faults "$count unconstrained endpoints"
  }

  # Macros
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {$x0 % $grid != 0 || $y0 % $grid != 0} {
      lappend faults "macro $name is off the manufacturing grid"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "macro $name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        lappend faults "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }

  # Supply pins
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open == 1} {
          set first "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    lappend faults "$open supply pins on no net, such as $first"
  }

  if {[llength $faults] > 0} {
    error "flow rules: [join $faults {; }]"
  }
  puts "flow rules: no unconstrained endpoint, legal macros, every supply pin connected"
}

# Timing repair can leave buffers whose input has no driver and whose output
# has no load. They serve nothing and would stand as undriven pins in the
# netlist, so they are removed.
proc remove_dead_buffers {} {
  set block [ord::get_db_block]
  set dead {}
  foreach inst [$block getInsts] {
    if {![string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]} {
      continue
    }
    set driven 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driven 1
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          set driven 1
        }
      } else {
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            set loaded 1
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          set loaded 1
        }
      }
    }
    if {!$driven && !$loaded} {
      lappend dead $inst
    }
  }
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  puts "removed [llength $dead] dead buffers"
}
