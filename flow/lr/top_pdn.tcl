# ============================================================================
# top_pdn.tcl: long-range top grid, both TopMetal2 buses whole
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Tap pads fill a band at the north edge, each VDD pad reaching west of its
# tap. The VDD bus, then the VSS bus, lie south of the band, a bus gap apart
# and of the released bus width.
set pad_height       40.0
set vdd_pad_width    65.0

# VSS crossings under the VDD bus: TopMetal1 jumpers in as many gaps
# between VDD straps, from the gap around the tap eastward, their distance
# from those straps and between their strips, and the TopMetal2 landing
# below the VSS bus. One gap is not enough where the VDD tap's pad covers
# part of it.
set jumper_lanes     2
set jumper_space     2.0
set landing_depth    20.0

# Widest solid top metal. The kit wants a slit in top metal that is wider
# than 30 um both ways, and the LEF has no slit layers, so jumpers, pads
# and landings are drawn as strips at most this wide, jumper_space apart.
set strip_width      28.0

# Largest resistance of a crossing, its strips with their arrays taken in
# parallel, in mOhm
set crossing_limit   20.0

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

source flow/top/common.tcl

load_checkpoint 2_1_floorplan

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set tm1   [$tech findLayer TopMetal1]
set tm2   [$tech findLayer TopMetal2]
set tv2   [$tech findLayer TopVia2]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set die    [$block getDieArea]
set core   [$block getCoreArea]
set die_w  [$die xMax]
set die_h  [$die yMax]

# ----------------------------------------------------------------------------
# Released grid script
# ----------------------------------------------------------------------------

# Its procs, and those of its ruled sections that this grid shares, run
# from flow/top/pdn.tcl as they stand
set channel [open flow/top/pdn.tcl r]
set released [read $channel]
close $channel

set command ""
foreach line [split $released \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^\s*proc\s} $command]} {
      eval $command
    }
    set command ""
  }
}

proc released_section {title} {
  set lines [split $::released \n]
  set rule  {^# -{40,}$}
  set found {}
  for {set at 0} {$at + 2 < [llength $lines]} {incr at} {
    if {[regexp $rule [lindex $lines $at]] && [lindex $lines $at+1] eq "# $title"
        && [regexp $rule [lindex $lines $at+2]]} {
      lappend found [expr {$at + 3}]
    }
  }
  if {[llength $found] != 1} {
    error "flow/top/pdn.tcl holds no single section \"$title\""
  }
  set first [lindex $found 0]
  set last  [lsearch -start $first -regexp $lines $rule]
  if {$last < 0} {
    set last [llength $lines]
  }
  return [join [lrange $lines $first [expr {$last - 1}]] \n]
}

eval [released_section "Strap positions"]

# ----------------------------------------------------------------------------
# Tap band and buses
# ----------------------------------------------------------------------------

set gap        [to_dbu $bus_gap]
set pin_y1     [expr {$die_h - [to_dbu $bus_edge]}]
set pin_y0     [expr {$pin_y1 - [to_dbu $tap_size]}]
set pad_y0     [expr {$pin_y1 - [to_dbu $pad_height]}]
set vdd_bus_y1 [expr {$pad_y0 - $gap}]
set vdd_bus_y0 [expr {$vdd_bus_y1 - [to_dbu $bus_width]}]
set vss_bus_y1 [expr {$vdd_bus_y0 - $gap}]
set vss_bus_y0 [expr {$vss_bus_y1 - [to_dbu $bus_width]}]
set jumper_y0  [expr {$vss_bus_y0 - [to_dbu $landing_depth]}]
set bus_x0     [to_dbu $bus_edge]
set bus_x1     [expr {$die_w - [to_dbu $bus_edge]}]

if {$pad_y0 >= $pin_y0 || [to_dbu $vdd_pad_width] < [to_dbu $tap_size]} {
  error "the tap pads must hold the tap squares of $tap_size um and reach below them"
}
if {$tap_size > $strip_width || $bus_width > $strip_width} {
  error "the tap row and the buses must be no wider than strip_width $strip_width um"
}

eval [released_section "Strip and channel mesh"]

# ----------------------------------------------------------------------------
# Jumpers
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  set wire($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}

set tap_half [expr {[to_dbu $tap_size] / 2}]

# Strips and landings keep the larger spacing of both top metals. Edges
# stay on twice the manufacturing grid, so that every array centre is on it.
set space [to_dbu $jumper_space]
foreach layer [list $tm1 $tm2] {
  if {$space < [$layer getSpacing]} {
    error [format "jumper_space %.2f um is below the spacing of %s" $jumper_space [$layer getName]]
  }
}
set step   [expr {2 * [$tech getManufacturingGrid]}]
set widest [expr {[to_dbu $strip_width] / $step * $step}]

# VDD straps on TopMetal1 that run under both buses into the band
set vdd_straps {}
foreach shape [shapes_on VDD $tm1] {
  lassign $shape x0 y0 x1 y1
  if {$y1 > $jumper_y0 && $y0 < $pin_y1} {
    lappend vdd_straps [list $x0 $x1]
  }
}

proc strap_gap {x} {
  global vdd_straps die_w
  set west 0
  set east $die_w
  foreach strap $vdd_straps {
    lassign $strap x0 x1
    if {$x1 <= $x} {
      set west [expr {max($west, $x1)}]
    } elseif {$x0 >= $x} {
      set east [expr {min($east, $x0)}]
    } else {
      error [format "a VDD strap runs under %.2f um, inside a jumper lane" [to_um $x]]
    }
  }
  if {$west == 0 || $east == $die_w} {
    error [format "the jumper gap at %.2f um has no VDD strap on one side" [to_um $x]]
  }
  return [list $west $east]
}

# As few strips of equal width as fill a span, none wider than the widest
proc span_strips {x0 x1} {
  global widest space step
  set pitch [expr {$widest + $space}]
  set count [expr {($x1 - $x0 + $space + $pitch - 1) / $pitch}]
  set width [expr {($x1 - $x0 - ($count - 1) * $space) / $count / $step * $step}]
  if {$x1 <= $x0 || $width <= 0} {
    error [format "no strip fits between %.2f and %.2f um" [to_um $x0] [to_um $x1]]
  }
  set strips {}
  for {set index 0} {$index < $count} {incr index} {
    set left [expr {$x0 + $index * ($width + $space)}]
    lappend strips [list $left [expr {$left + $width}]]
  }
  return $strips
}

# Each lane keeps jumper_space from the VDD straps beside it. The first
# lane starts a bus gap east of the VDD tap at the earliest, where the VSS
# pad may begin, since its strips need arrays under that pad.
proc jumper_strips {vdd_x x} {
  global jumper_lanes vdd_straps space step tap_half gap
  set strips {}
  set point  $x
  for {set lane 0} {$lane < $jumper_lanes} {incr lane} {
    lassign [strap_gap $point] west east
    set x0 [expr {($west + $space + $step - 1) / $step * $step}]
    set x1 [expr {($east - $space) / $step * $step}]
    if {$lane == 0} {
      set x0 [expr {max($x0, $vdd_x + $tap_half + $gap)}]
    }
    set strips [concat $strips [span_strips $x0 $x1]]
    foreach strap $vdd_straps {
      lassign $strap strap_x0 strap_x1
      if {$strap_x0 <= $east && $strap_x1 > $east} {
        set point [expr {max($point, $strap_x1)}]
      }
    }
  }
  return $strips
}

# Taps start at the released points, the middle of each fifth of the edge,
# and move east until the VSS tap's jumpers fit between the VDD straps.
set tap_x(VDD) {}
set tap_x(VSS) {}
set crossings  {}
set site       [to_dbu $site_width]
for {set index 0} {$index < $tap_count} {incr index} {
  set start [expr {round($die_w * (2 * $index + 1) / (2.0 * $tap_count) / $dbu) * $dbu}]
  set found 0
  for {set shift 0} {$shift <= [to_dbu $tap_shift_max]} {incr shift $site} {
    set vdd_x [expr {$start + $shift}]
    set x     [expr {$vdd_x + [to_dbu $vss_tap_offset]}]
    if {![catch {jumper_strips $vdd_x $x} strips]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error [format "no tap within %.2f um east of %.2f um has room for its jumpers: %s" \
      $tap_shift_max [to_um $start] $strips]
  }
  lappend tap_x(VDD) $vdd_x
  lappend tap_x(VSS) $x
  lappend crossings [list $x $strips]
}

# The strip's VSS straps under a jumper end at its south edge, so that no
# two VSS shapes on TopMetal1 overlap, and every overlap of the two top
# metals gets one via array
set trimmed {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $tm1 || [$box yMax] <= $jumper_y0 || [$box yMin] >= $pin_y1} {
      continue
    }
    foreach crossing $crossings {
      lassign $crossing x strips
      foreach strip $strips {
        lassign $strip x0 x1
        if {[$box xMax] <= $x0 - $space || [$box xMin] >= $x1 + $space} {
          continue
        }
        if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMax] > $pin_y1} {
          error [format "the VSS strap at %.2f um does not fit under a jumper strip of the tap at %.2f um" \
            [to_um [$box xCenter]] [to_um $x]]
        }
        lappend trimmed [list $swire $box]
      }
    }
  }
}
foreach item $trimmed {
  lassign $item swire box
  if {[$box yMin] < $jumper_y0} {
    odb::dbSBox_create $swire $tm1 [$box xMin] [$box yMin] [$box xMax] $jumper_y0 STRIPE
  }
  odb::dbSBox_destroy $box
}
puts "[llength $trimmed] VSS straps end at a jumper"

# ----------------------------------------------------------------------------
# TopMetal2 pads, buses and straps
# ----------------------------------------------------------------------------

# Each pad is a row along the north edge, no taller than a strip, on bars
# no wider, so no 30 um square of it is solid. The tap square is a shape of
# its own in the row. Sign-off feeds a tap over a square of the shape under
# its point, as wide as that shape's narrower side, so it feeds the tap
# square alone, as released.
proc draw_row {net x0 x1 x y0} {
  global tm2 wire tap_half pin_y0 pin_y1
  set tap_x0 [expr {$x - $tap_half}]
  set tap_x1 [expr {$x + $tap_half}]
  if {$x0 > $tap_x0 || $x1 < $tap_x1} {
    error [format "the pad at %.2f um does not hold its tap square" [to_um $x]]
  }
  odb::dbSBox_create $wire($net) $tm2 $tap_x0 $pin_y0 $tap_x1 $pin_y1 STRIPE
  foreach {box_x0 box_x1} [list $x0 $tap_x0 $tap_x1 $x1] {
    if {$box_x1 > $box_x0} {
      odb::dbSBox_create $wire($net) $tm2 $box_x0 $y0 $box_x1 $pin_y1 STRIPE
    }
  }
}

# A VDD pad's row is as tall as a strip, and its bars reach down onto the
# VDD bus, the east one under the tap and as wide as a strip
set pads {}
set row_y0 [expr {max($pin_y1 - $widest, $vdd_bus_y1)}]
foreach x $tap_x(VDD) {
  set tap_x1 [expr {$x + $tap_half}]
  set x0     [expr {$tap_x1 - [to_dbu $vdd_pad_width]}]
  set neck   [expr {max($x0, $tap_x1 - $widest)}]
  draw_row VDD $x0 $tap_x1 $x $row_y0
  odb::dbSBox_create $wire(VDD) $tm2 $neck $vdd_bus_y1 $tap_x1 $pin_y0 STRIPE
  if {$neck - $space > $x0 && $row_y0 > $vdd_bus_y1} {
    foreach bar [span_strips $x0 [expr {$neck - $space}]] {
      lassign $bar bar_x0 bar_x1
      odb::dbSBox_create $wire(VDD) $tm2 $bar_x0 $vdd_bus_y1 $bar_x1 $row_y0 STRIPE
    }
  }
  lappend pads [list $x0 $tap_x1]
}

# A VSS pad stops a bus gap short of the VDD bus, with a bar over each
# jumper strip. Under the VSS bus each strip lands on a bar of its own.
foreach crossing $crossings {
  lassign $crossing x strips
  set x0 [expr {min($x - $tap_half, [lindex $strips 0 0])}]
  set x1 [expr {max($x + $tap_half, [lindex $strips end 1])}]
  draw_row VSS $x0 $x1 $x $pin_y0
  foreach strip $strips {
    lassign $strip strip_x0 strip_x1
    odb::dbSBox_create $wire(VSS) $tm2 $strip_x0 $pad_y0 $strip_x1 $pin_y0 STRIPE
    odb::dbSBox_create $wire(VSS) $tm1 $strip_x0 $jumper_y0 $strip_x1 $pin_y1 STRIPE
    odb::dbSBox_create $wire(VSS) $tm2 $strip_x0 $jumper_y0 $strip_x1 $vss_bus_y0 STRIPE
  }
  lappend pads [list $x0 $x1]
}
set pads [lsort -integer -index 0 $pads]
foreach left [lrange $pads 0 end-1] right [lrange $pads 1 end] {
  if {[lindex $right 0] - [lindex $left 1] < $gap} {
    error [format "the tap pads at %.2f and %.2f um are less than a bus gap apart" \
      [to_um [lindex $left 0]] [to_um [lindex $right 0]]]
  }
}

odb::dbSBox_create $wire(VDD) $tm2 $bus_x0 $vdd_bus_y0 $bus_x1 $vdd_bus_y1 STRIPE
odb::dbSBox_create $wire(VSS) $tm2 $bus_x0 $vss_bus_y0 $bus_x1 $vss_bus_y1 STRIPE

# The VDD straps stop short of the VSS bus and cross it on the strip's
# TopMetal1 straps, as released. A VSS strap ends at the VSS bus, or at
# the landing bar that covers it.
set strap_y0 [$core yMin]
set strap_y1 [expr {$vss_bus_y0 - $gap}]
foreach strap $straps {
  lassign $strap net x0 x1
  set y1 [expr {$net eq "VDD" ? $strap_y1 : $vss_bus_y0}]
  foreach crossing $crossings {
    lassign $crossing x strips
    foreach strip $strips {
      lassign $strip strip_x0 strip_x1
      if {$x1 <= $strip_x0 - $space || $x0 >= $strip_x1 + $space} {
        continue
      }
      if {$net eq "VDD" || $x0 < $strip_x0 || $x1 > $strip_x1} {
        error [format "the %s strap at %.2f um comes within %.2f um of a landing of the tap at %.2f um" \
          $net [to_um [expr {($x0 + $x1) / 2}]] $jumper_space [to_um $x]]
      }
      set y1 $jumper_y0
    }
  }
  odb::dbSBox_create $wire($net) $tm2 $x0 $strap_y0 $x1 $y1 STRIPE
}

eval [released_section "Metal5 stripes across the strips"]

# ----------------------------------------------------------------------------
# Corner reinforcement
# ----------------------------------------------------------------------------

# The rows of the south strip that have no stripe get one over the corner
# reach, from the core's west edge, with the nets alternating by row. A
# stripe needs a TopMetal1 strap of its net across it, and the strip's
# straps stop some rows short of the partitions.
proc crosses_strap {net y0 y1 x1} {
  foreach shape [shapes_on $net $::tm1] {
    lassign $shape sx0 sy0 sx1 sy1
    if {$sy0 <= $y0 && $sy1 >= $y1 && $sx0 < $x1} {
      return 1
    }
  }
  return 0
}

set corner_x1 [expr {[$core xMin] + [to_dbu $corner_reach]}]
set added 0
for {set index 1} {[$core yMin] + ($index + 1) * $row <= $part_bottom} {incr index} {
  if {($index - 1) % $m5_rows == 0} {
    continue
  }
  set y   [expr {[$core yMin] + $index * $row + $row / 2}]
  set net [expr {$index % 2 ? "VDD" : "VSS"}]
  set box [list [$core xMin] [expr {$y - $half}] $corner_x1 [expr {$y + $half}]]
  if {![crosses_strap $net [lindex $box 1] [lindex $box 3] $corner_x1]} {
    continue
  }
  odb::dbSBox_create $wire($net) $m5 {*}$box STRIPE
  lappend m5_stripes($net) $box
  incr added
}
puts "corner: $added Metal5 stripes over [format %.0f $corner_reach] um of the south strip"

eval [released_section "Via arrays wherever two layers of one net overlap"]

# ----------------------------------------------------------------------------
# Crossing resistance
# ----------------------------------------------------------------------------

# Ohms a square of a routing layer in the technology LEF
proc lef_sheet_ohms {name} {
  set channel [open $::tech_lef r]
  set layer ""
  set ohms  ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> found]} {
      set layer $found
    } elseif {$layer eq $name && [regexp {^\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)\s*;} $line -> value]} {
      set ohms $value
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> found] && $found eq $layer} {
      set layer ""
    }
  }
  close $channel
  if {$ohms eq ""} {
    error "no sheet resistance of $name in $::tech_lef"
  }
  return $ohms
}

proc cuts_within {net layer x0 y0 x1 y1} {
  set count 0
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL" || ![$via hasParams]} {
        continue
      }
      set params [$via getViaParams]
      set x [$box xCenter]
      set y [$box yCenter]
      if {[$params getCutLayer] eq $layer && $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        incr count [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
      }
    }
  }
  return $count
}

# A strip counts between the arrays' facing edges, the pad's south edge
# and the VSS bus's north edge, in series with its arrays at both ends.
# Over each array it runs in parallel with the TopMetal2 above it. The
# crossing takes its strips in parallel, which is never less than its
# jumper and its arrays taken whole.
set sheet  [lef_sheet_ohms TopMetal1]
set cut    [dict get [lef_cut_ohms] TopVia2]
set length [expr {$pad_y0 - $vss_bus_y1}]
set lines  [list "VSS taps crossing the VDD bus on TopMetal1 jumpers" \
  [format "TopMetal1 %g ohm a square and TopVia2 %g ohm a cut, from %s" $sheet $cut $tech_lef] \
  [format "limit %.1f mOhm for a crossing, each strip in series with its two arrays, the strips in parallel" \
    $crossing_limit] "" \
  [format "%-9s %6s %7s %7s %8s %8s %7s %7s %7s  %s" "tap x" "strips" "width" "length" \
    "cuts at" "cuts at" "jumper" "arrays" "total" "verdict"] \
  [format "%-9s %6s %7s %7s %8s %8s %7s %7s %7s" "um" "" "um" "um" "tap" "bus" "mOhm" "mOhm" "mOhm"]]
set details [list "" [format "%-9s %-19s %7s %8s %8s %7s" "tap x" "strip x" "width" "cuts at" "cuts at" "strip"] \
  [format "%-9s %-19s %7s %8s %8s %7s" "um" "um" "um" "tap" "bus" "mOhm"]]
set failed 0
foreach crossing $crossings {
  lassign $crossing x strips
  set width       0
  set tap_cuts    0
  set bus_cuts    0
  set conductance 0.0
  foreach strip $strips {
    lassign $strip x0 x1
    set strip_tap [cuts_within VSS $tv2 $x0 $pad_y0 $x1 $pin_y1]
    set strip_bus [cuts_within VSS $tv2 $x0 $jumper_y0 $x1 $vss_bus_y1]
    if {$strip_tap == 0 || $strip_bus == 0} {
      error [format "the jumper strip at %.2f um of the VSS tap at %.2f um has no TopVia2 array at one end" \
        [to_um $x0] [to_um $x]]
    }
    set ohms [expr {1000 * ($sheet * $length / ($x1 - $x0) + $cut * (1.0 / $strip_tap + 1.0 / $strip_bus))}]
    set conductance [expr {$conductance + 1.0 / $ohms}]
    incr width [expr {$x1 - $x0}]
    incr tap_cuts $strip_tap
    incr bus_cuts $strip_bus
    lappend details [format "%-9.2f %-19s %7.2f %8d %8d %7.2f" [to_um $x] \
      [format "%.2f - %.2f" [to_um $x0] [to_um $x1]] [to_um [expr {$x1 - $x0}]] $strip_tap $strip_bus $ohms]
  }
  set metal   [expr {1000 * $sheet * $length / $width}]
  set arrays  [expr {1000 * $cut * (1.0 / $tap_cuts + 1.0 / $bus_cuts)}]
  set total   [expr {1.0 / $conductance}]
  set verdict [expr {$total <= $crossing_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  lappend lines [format "%-9.2f %6d %7.2f %7.2f %8d %8d %7.2f %7.2f %7.2f  %s" [to_um $x] [llength $strips] \
    [to_um $width] [to_um $length] $tap_cuts $bus_cuts $metal $arrays $total $verdict]
}
set report [open $build_dir/reports/pdn_crossings.rpt w]
puts $report [join [concat $lines $details] \n]
close $report
puts [join [concat $lines $details] \n]
if {$failed} {
  error "$failed of [llength $crossings] VSS crossings exceed $crossing_limit mOhm"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_file [open $build_dir/taps.txt w]
set y [expr {($pin_y0 + $pin_y1) / 2}]
foreach net {VDD VSS} {
  set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  foreach x $tap_x($net) {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tm2 [expr {$x - $tap_half}] $pin_y0 [expr {$x + $tap_half}] $pin_y1
    $bpin setPlacementStatus FIRM
    puts $tap_file [format "%s TopMetal2 %.3f %.3f" $net [to_um $x] [to_um $y]]
  }
}
close $tap_file

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/reports/grid_$net.rpt
}

save_checkpoint 2_2_pdn
