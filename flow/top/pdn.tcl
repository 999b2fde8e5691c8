# ============================================================================
# pdn.tcl: supply buses, straps and strip meshes of the top
# ============================================================================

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
# Strap positions
# ----------------------------------------------------------------------------

# Every partition strap gets a TopMetal2 strap of its own width. Partitions
# stand unrotated, so their pins move by the instance's origin alone. The
# abstract repeats each strap's ends as short pieces, which are dropped.
proc outer_boxes {boxes} {
  set kept {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set inside 0
    foreach other $boxes {
      lassign $other ox0 oy0 ox1 oy1
      if {$other ne $box && $ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend kept $box
    }
  }
  return [lsort -unique $kept]
}

set straps {}
set part_boxes {}
foreach net {VDD VSS} {
  set partition_pins($net) {}
}
foreach inst [partition_insts] {
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] must stand unrotated"
  }
  lassign [$inst getOrigin] origin_x origin_y
  lappend part_boxes [$inst getBBox]
  foreach net {VDD VSS} {
    set boxes {}
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $tm1} {
          lappend boxes [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                              [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
        }
      }
    }
    foreach box [outer_boxes $boxes] {
      lappend partition_pins($net) $box
      lappend straps [list $net [lindex $box 0] [lindex $box 2]]
    }
  }
}
set straps [lsort -unique -integer -index 1 $straps]
set part_bottom [[lindex $part_boxes 0] yMin]
set part_top    [[lindex $part_boxes 0] yMax]

# A channel gets a pair of narrow straps at its middle, to feed the rails of
# its rows.
set pair_w [to_dbu $channel_strap]
set gap    [to_dbu $strap_gap]
foreach left [lrange $part_boxes 0 end-1] right [lrange $part_boxes 1 end] {
  set mid [expr {([$left xMax] + [$right xMin]) / 2}]
  set x0  [expr {$mid - $gap / 2 - $pair_w}]
  set x1  [expr {$mid + $gap / 2 + $pair_w}]
  if {$x0 - [$left xMax] < $gap || [$right xMin] - $x1 < $gap} {
    error [format "the channel at %.2f um has no room for a strap pair" [to_um [$left xMax]]]
  }
  lappend straps [list VDD $x0 [expr {$x0 + $pair_w}]]
  lappend straps [list VSS [expr {$x1 - $pair_w}] $x1]
}
set straps [lsort -integer -index 1 $straps]

# ----------------------------------------------------------------------------
# Bus band
# ----------------------------------------------------------------------------

set vdd_bus_y1 [expr {$die_h - [to_dbu $bus_edge]}]
set vdd_bus_y0 [expr {$vdd_bus_y1 - [to_dbu $bus_width]}]
set vss_bus_y1 [expr {$vdd_bus_y0 - [to_dbu $bus_gap]}]
set vss_bus_y0 [expr {$vss_bus_y1 - [to_dbu $bus_width]}]
set bus_x0     [to_dbu $bus_edge]
set bus_x1     [expr {$die_w - [to_dbu $bus_edge]}]

# ----------------------------------------------------------------------------
# Strip and channel mesh
# ----------------------------------------------------------------------------

define_pdn_grid -name strips -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid strips -layer Metal1 -width $rail_width -followpins

# The offset of a single strap counts to its centre line.
foreach strap $straps {
  lassign $strap net x0 x1
  add_pdn_stripe -grid strips -layer TopMetal1 -nets $net -number_of_straps 1 \
    -width [to_um [expr {$x1 - $x0}]] -pitch [to_um [$core dx]] \
    -offset [to_um [expr {($x0 + $x1) / 2 - [$core xMin]}]]
}
add_pdn_connect -grid strips -layers {Metal1 TopMetal1}

# pdngen reports the partitions as cut off, since it does not see the
# TopMetal2 straps drawn below. check_power_grid at the end must pass.
pdngen -dont_add_pins

# ----------------------------------------------------------------------------
# TopMetal2 buses and straps
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  set wire($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}

# Tap centres of both rails
set tap_x(VDD) {}
set tap_x(VSS) {}
for {set index 0} {$index < $tap_count} {incr index} {
  set x [expr {round($die_w * (2 * $index + 1) / (2.0 * $tap_count) / $dbu) * $dbu}]
  lappend tap_x(VDD) $x
  lappend tap_x(VSS) [expr {$x + [to_dbu $vss_tap_offset]}]
}

# The VDD bus stops a bus gap short of each VSS stub. Its pieces stay joined
# through the TopMetal1 straps below, which reach up under the whole bus.
set tap_half [expr {[to_dbu $tap_size] / 2}]
set piece_x0 $bus_x0
foreach x $tap_x(VSS) {
  odb::dbSBox_create $wire(VDD) $tm2 $piece_x0 $vdd_bus_y0 [expr {$x - $tap_half - [to_dbu $bus_gap]}] $vdd_bus_y1 STRIPE
  set piece_x0 [expr {$x + $tap_half + [to_dbu $bus_gap]}]
  odb::dbSBox_create $wire(VSS) $tm2 [expr {$x - $tap_half}] $vss_bus_y1 [expr {$x + $tap_half}] $vdd_bus_y1 STRIPE
}
odb::dbSBox_create $wire(VDD) $tm2 $piece_x0 $vdd_bus_y0 $bus_x1 $vdd_bus_y1 STRIPE
odb::dbSBox_create $wire(VSS) $tm2 $bus_x0 $vss_bus_y0 $bus_x1 $vss_bus_y1 STRIPE

# The VDD straps stop short of the VSS bus. The strip mesh's TopMetal1 straps
# run on under both buses, so that each VDD strap passes under the VSS bus on
# a TopMetal1 jumper, joined at both ends by TopVia2 arrays.
set strap_y0 [$core yMin]
set strap_y1 [expr {$vss_bus_y0 - [to_dbu $bus_gap]}]
foreach strap $straps {
  lassign $strap net x0 x1
  if {$net eq "VSS"} {
    odb::dbSBox_create $wire(VSS) $tm2 $x0 $strap_y0 $x1 $vss_bus_y0 STRIPE
  } else {
    odb::dbSBox_create $wire(VDD) $tm2 $x0 $strap_y0 $x1 $strap_y1 STRIPE
  }
}

# ----------------------------------------------------------------------------
# Metal5 stripes across the strips
# ----------------------------------------------------------------------------

# Each stripe runs along the middle of a row, clear of the rails' via stacks,
# and the nets alternate from one stripe to the next.
set m5    [$tech findLayer Metal5]
set row   [to_dbu $row_height]
set half  [expr {[to_dbu $m5_width] / 2}]
set m5_stripes(VDD) {}
set m5_stripes(VSS) {}
set count 0
for {set index 1} {[$core yMin] + ($index + 1) * $row <= [$core yMax]} {incr index $m5_rows} {
  set y [expr {[$core yMin] + $index * $row + $row / 2}]
  if {$y + $half > $part_bottom && $y - $half < $part_top} {
    continue
  }

  # Under the buses only the VDD jumpers run on TopMetal1, so a VSS stripe
  # there would join nothing
  if {$y + $half > $vss_bus_y0} {
    continue
  }
  set net [expr {$count % 2 ? "VSS" : "VDD"}]
  odb::dbSBox_create $wire($net) $m5 [$core xMin] [expr {$y - $half}] [$core xMax] [expr {$y + $half}] STRIPE
  lappend m5_stripes($net) [list [$core xMin] [expr {$y - $half}] [$core xMax] [expr {$y + $half}]]
  incr count
}

# ----------------------------------------------------------------------------
# Via arrays wherever two layers of one net overlap
# ----------------------------------------------------------------------------

set via_spec(TopVia1) [list [$tech findViaGenerateRule viagen56] $m5 [$tech findLayer TopVia1] $tm1 \
  [to_dbu $tv1_cut] [to_dbu $tv1_pitch] [to_dbu $tv1_enclosure_below] [to_dbu $tv1_enclosure_above]]
set via_spec(TopVia2) [list [$tech findViaGenerateRule viagen67] $tm1 $tv2 $tm2 \
  [to_dbu $tv2_cut] [to_dbu $tv2_pitch] [to_dbu $tv2_enclosure] [to_dbu $tv2_enclosure]]

proc via_array {kind width height edge_x edge_y} {
  global block via_spec
  lassign $via_spec($kind) rule bottom cut_layer top cut step below above
  set cols [expr {($width - 2 * $edge_x - $cut) / $step + 1}]
  set rows [expr {($height - 2 * $edge_y - $cut) / $step + 1}]
  if {$cols < 1 || $rows < 1} {
    return NULL
  }
  set name "[string tolower $kind]_${cols}x${rows}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via    [odb::dbVia_create $block $name]
  set params [odb::new_dbViaParams]
  $params setBottomLayer $bottom
  $params setCutLayer $cut_layer
  $params setTopLayer $top
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing [expr {$step - $cut}]
  $params setYCutSpacing [expr {$step - $cut}]
  $params setXBottomEnclosure $below
  $params setYBottomEnclosure $below
  $params setXTopEnclosure $above
  $params setYTopEnclosure $above
  $params setNumCutCols $cols
  $params setNumCutRows $rows
  $via setViaGenerateRule $rule
  $via setViaParams $params
  return $via
}

proc shapes_on {net layer} {
  global block
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Each side of an overlap takes the enclosure of the layer whose edge bounds
# it, since the other layer runs on past it.
proc join_overlaps {kind net lower uppers} {
  global wire segment via_spec
  lassign $via_spec($kind) rule bottom cut_layer top cut step below above
  set count 0
  foreach upper $uppers {
    lassign $upper ux0 uy0 ux1 uy1
    foreach shape $lower {
      lassign $shape lx0 ly0 lx1 ly1
      set x0 [expr {max($ux0, $lx0)}]
      set x1 [expr {min($ux1, $lx1)}]
      set y0 [expr {max($uy0, $ly0)}]
      set y1 [expr {min($uy1, $ly1)}]
      if {$x1 <= $x0 || $y1 <= $y0} {
        continue
      }
      set edge_x [expr {max($lx0 >= $ux0 || $lx1 <= $ux1 ? $below : 0, $ux0 >= $lx0 || $ux1 <= $lx1 ? $above : 0)}]
      set edge_y [expr {max($ly0 >= $uy0 || $ly1 <= $uy1 ? $below : 0, $uy0 >= $ly0 || $uy1 <= $ly1 ? $above : 0)}]
      for {set y $y0} {$y < $y1} {incr y $segment} {
        set top [expr {min($y + $segment, $y1)}]
        set via [via_array $kind [expr {$x1 - $x0}] [expr {$top - $y}] $edge_x $edge_y]
        if {$via ne "NULL"} {
          odb::dbSBox_create $wire($net) $via [expr {($x0 + $x1) / 2}] [expr {($y + $top) / 2}] STRIPE
          incr count
        }
      }
    }
  }
  return $count
}

set segment [to_dbu $tv2_segment]
foreach net {VDD VSS} {
  set tm1_shapes [shapes_on $net $tm1]
  set joined(TopVia1) [join_overlaps TopVia1 $net $m5_stripes($net) $tm1_shapes]
  set joined(TopVia2) [join_overlaps TopVia2 $net [concat $tm1_shapes $partition_pins($net)] [shapes_on $net $tm2]]
  puts [format "%s: %d TopVia1 and %d TopVia2 arrays" $net $joined(TopVia1) $joined(TopVia2)]
}

# ----------------------------------------------------------------------------
# Taps on the buses
# ----------------------------------------------------------------------------

set tap_file [open $build_dir/taps.txt w]
set y0 $vdd_bus_y0
set y1 $vdd_bus_y1
set y  [expr {($y0 + $y1) / 2}]
foreach net {VDD VSS} {
  set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  foreach x $tap_x($net) {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tm2 [expr {$x - $tap_half}] $y0 [expr {$x + $tap_half}] $y1
    $bpin setPlacementStatus FIRM
    puts $tap_file [format "%s TopMetal2 %.3f %.3f" $net [to_um $x] [to_um $y]]
  }
}
close $tap_file

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/reports/grid_$net.rpt
}

save_checkpoint 2_2_pdn
