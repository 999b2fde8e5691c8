# ============================================================================
# top_slices.tcl: regions that hold each partition's top registers near it
# ============================================================================

source flow/top/common.tcl

load_checkpoint 2_4_spares

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# How far through gates and buffers a register may stand from a
# partition pin and still count as that partition's, and the width of the
# region, about twice the area of a partition's registers and their gates
# over the strip's height. The placer keeps the other cells out of the
# regions, so wider ones push the top's own logic into the south strip.
set slice_depth  3
set slice_width  240.0

proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^sg13g2_(s?df|dl|s?lgcp|tie)} [$master getName]]}]
}

# Registers reached from a net through at most depth gates: forward to data
# pins, or backward from gate inputs to the register that drives them
proc registers_from {net depth direction} {
  set found {}
  set nets [list $net]
  for {set level 0} {$level <= $depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$direction eq "forward" && [$iterm isInputSignal]} {
          if {[is_register $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
              lappend found $inst
            }
          } elseif {[is_gate $inst]} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend next [$out getNet]
              }
            }
          }
        } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
          if {[is_register $inst]} {
            lappend found $inst
          } elseif {[is_gate $inst]} {
            foreach in [$inst getITerms] {
              if {[$in isInputSignal] && [$in getNet] ne "NULL" && ![[$in getNet] isSpecial]} {
                lappend next [$in getNet]
              }
            }
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [lsort -unique $found]
}

# ----------------------------------------------------------------------------
# Registers of each partition
# ----------------------------------------------------------------------------

# The north pins' signals only: the south ports run straight to the
# partitions, and the strobe registers serve all four from the south strip.
set owners {}
set pin_x  {}
foreach part [partition_insts] {
  set name [$part getName]
  set box  [$part getBBox]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    set pin [$iterm getBBox]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$pin yMin] < [$box yMax] - 2 * $dbu} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "forward" : "backward"}]
    foreach inst [registers_from $net $slice_depth $direction] {
      dict lappend owners [$inst getName] $name
    }
    dict lappend pin_x $name [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# A register that serves two partitions or more is left free. Each region
# spans the top strip, centred over the mean of its partition's north pins.
set core     [$block getCoreArea]
set part_top [[lindex [partition_insts] 0] getBBox]
set part_top [$part_top yMax]
set report   [open $build_dir/reports/slices.rpt w]
foreach part [partition_insts] {
  set name    [$part getName]
  set box     [$part getBBox]
  set members {}
  dict for {inst parts} $owners {
    if {[lsort -unique $parts] eq [list $name]} {
      lappend members [$block findInst $inst]
    }
  }
  set xs [dict get $pin_x $name]
  set x  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set x0 [expr {max([$box xMin], $x - [to_dbu $slice_width] / 2)}]
  set x1 [expr {min([$box xMax], $x0 + [to_dbu $slice_width])}]
  set region [odb::dbRegion_create $block slices_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $part_top $x1 [$core yMax]
  set group [odb::dbGroup_create $region slices_$name]
  foreach inst $members {
    $group addInst $inst
  }
  puts $report [format "%-8s %4d registers in x %8.2f to %8.2f um, y %8.2f to %8.2f um" $name [llength $members] \
    [to_um $x0] [to_um $x1] [to_um $part_top] [to_um [$core yMax]]]
}

# ----------------------------------------------------------------------------
# Exposure controller
# ----------------------------------------------------------------------------

# The controller reads the four slices' background rates and the node's
# tables, and drives the exposure ports on the north edge. Left free, the
# placer spreads it along the strip after the four slices' pins, and its
# own paths then run through long buffer chains. Its cells that no slice
# holds stand in a region from the west edge of the slice west of the
# ports to the east edge of the slice east of them, over both slices,
# whose own cells stay in their regions. Held to the gap between the two
# slices alone (842 um), the node's table wires into it and the
# controller's wires out to the far partitions overflowed the strip.
if {$exposure_region} {
set exp_x {}
foreach bterm [$block getBTerms] {
  if {[string match exp_* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend exp_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {[llength $exp_x] == 0} {
  error "no exp_* port to place the exposure controller by"
}
set exp_mean [expr {[tcl::mathop::+ {*}$exp_x] / [llength $exp_x]}]
set west_edge [$core xMin]
set east_edge [$core xMax]
set west_gap  [$core xMin]
set east_gap  [$core xMax]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if {[$box xMax] <= $exp_mean && [$box xMax] >= $west_gap} {
      set west_gap  [$box xMax]
      set west_edge [$box xMin]
    } elseif {[$box xMin] >= $exp_mean && [$box xMin] <= $east_gap} {
      set east_gap  [$box xMin]
      set east_edge [$box xMax]
    } elseif {[$box xMax] > $exp_mean && [$box xMin] < $exp_mean} {
      error "slice region [$region getName] covers the exposure ports"
    }
  }
}
set held {}
dict for {inst parts} $owners {
  if {[llength [lsort -unique $parts]] == 1} {
    lappend held $inst
  }
}
set members {}
set area    0.0
foreach inst [$block getInsts] {
  if {[string match u_exposure.* [$inst getName]] && [$inst getName] ni $held} {
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
}
set region_area [expr {[to_um [expr {$east_edge - $west_edge}]] * [to_um [expr {[$core yMax] - $part_top}]]}]
if {[llength $members] == 0 || $area > $exposure_fill_max * $region_area} {
  error [format "exposure region: %d cells of %.0f um2 in %.0f um2" [llength $members] $area $region_area]
}
set region [odb::dbRegion_create $block exposure]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $west_edge $part_top $east_edge [$core yMax]
set group [odb::dbGroup_create $region exposure]
foreach inst $members {
  $group addInst $inst
}
puts $report [format "%-8s %4d cells of %.0f um2 in x %8.2f to %8.2f um, y %8.2f to %8.2f um (%.0f%% of it)" \
  u_exposure [llength $members] $area [to_um $west_edge] [to_um $east_edge] [to_um $part_top] [to_um [$core yMax]] \
  [expr {100.0 * $area / $region_area}]]
}
close $report
puts [exec cat $build_dir/reports/slices.rpt]

save_checkpoint 2_floorplan def
