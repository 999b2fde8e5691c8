# ============================================================================
# scan.tcl: scan flop swap and stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set lockup_cell   sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi

# Register names of a synchronizer's first stage (sync_bit, reset_sync), with
# the hierarchy flattened or kept
set sync_first_stage {*.stage1* */stage1*}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc drop_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}

# Removes the tie and buffers that held a scan output at 0 in the RTL, once
# nothing reads their net any more
proc remove_dead_driver {net} {
  if {[$net getBTermCount] > 0} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  if {[$net getITermCount] > 1} {
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {_(tie|buf|inv)} $master]} {
    error "[$net getName] had a driver that is not constant: [$inst getName] ($master)"
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach upstream $inputs {
    remove_dead_driver $upstream
  }
}

# Takes a port off the net that held it, which may be shared, and gives it
# a net of its own
proc release_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    remove_dead_driver $old
  }
  set net_name $name
  if {[$block findNet $net_name] ne "NULL"} {
    set net_name "${name}_scan"
  }
  set net [odb::dbNet_create $block $net_name]
  $bterm connect $net
  return $net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Each flop becomes its scan twin under the same name, with the same pins
# joined and the scan enable on SCE. SCD stays open until stitching.
proc scan_swap {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} continue
    set twin [$db findMaster [dict get $::scan_twins $master]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$new findITerm $pin] connect $net
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $new setOrient $orient
      $new setLocation {*}$location
      $new setPlacementStatus $status
    }
    incr swapped
  }
  foreach inst [scan_flops] {
    drop_pin $inst SCE
    [$inst findITerm SCE] connect $enable_net
  }
  puts "scan: $swapped flops swapped, [llength [scan_flops]] scan flops"
  return $swapped
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Follows a register's clock back through buffers, inverters and clock gates
# to the port that drives it
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set hop 0} {$hop < 32} {incr hop} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------

proc flop_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through bands of the given height, alternating direction
proc serpentine {flops band ascending} {
  set keyed {}
  foreach inst $flops {
    lassign [flop_xy $inst] x y
    lappend keyed [list [expr {int($y / $band)}] $x $inst]
  }
  set bands [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
  if {!$ascending} {
    set bands [lreverse $bands]
  }
  set order {}
  set forward 1
  foreach row $bands {
    set members [lsearch -all -inline -index 0 -integer $keyed $row]
    set members [lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $members]
    foreach entry $members {
      lappend order [lindex $entry 2]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# A chain runs up the west half of its group and down the east half, so it
# starts and ends on the same edge
proc chain_order {flops band start_south} {
  set sorted [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[flop_xy $inst]}]]
  set half [expr {[llength $sorted] / 2}]
  set west [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set east [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [serpentine $west $band $start_south] [serpentine $east $band [expr {!$start_south}]]]
}

# A chain must not end on a synchronizer's first stage
proc fix_chain_end {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    set first_stage 0
    foreach pattern $::sync_first_stage {
      if {[string match $pattern [$inst getName]]} {
        set first_stage 1
      }
    }
    if {!$first_stage} {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  error "a chain holds only synchronizer first stages"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc new_cell {master name near} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [flop_xy $near] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Joins the chain's flops Q to SCD from scan_in to scan_out, through a lockup
# latch on the last flop's clock at the end (the chain leaves the block)
proc stitch_chain {index order scan_in scan_out} {
  set block [ord::get_db_block]
  set in_port [$block findBTerm $scan_in]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $scan_in]
    $in_port connect $in_net
  }

  set previous $in_net
  foreach inst $order {
    drop_pin $inst SCD
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [new_net "scan_q_[$inst getId]"]
    }
    set previous [$q getNet]
  }

  set last [lindex $order end]
  set out_net [release_port $scan_out]
  set latch [new_cell $::lockup_cell "scan_lockup_$index" $last]
  set tie [new_cell $::tie_high_cell "scan_lockup_tie_$index" $last]
  set tie_net [new_net "scan_lockup_high_$index"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $previous
  [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
  [$latch findITerm Q] connect $out_net
}

# Splits the flops of each clock into chains by location and stitches them.
# Each entry of chains is {clock first_bit count start_south}.
proc scan_stitch {chains port_in port_out band} {
  set by_clock {}
  set unclocked {}
  foreach inst [scan_flops] {
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      lappend unclocked [$inst getName]
      continue
    }
    dict lappend by_clock $root $inst
  }
  if {[llength $unclocked] > 0} {
    error "scan: [llength $unclocked] flops with no clock port, such as [lindex $unclocked 0]"
  }
  set clocks [lmap chain $chains {lindex $chain 0}]
  dict for {clock flops} $by_clock {
    if {$clock ni $clocks} {
      error "scan: [llength $flops] flops on $clock, which has no chain"
    }
  }

  foreach chain $chains {
    lassign $chain clock first count start_south
    set flops [dict get $by_clock $clock]
    set sorted [lmap entry [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[flop_xy $inst]}]] {lindex $entry 0}]
    set total [llength $sorted]
    for {set part 0} {$part < $count} {incr part} {
      set from [expr {$part * $total / $count}]
      set to [expr {($part + 1) * $total / $count - 1}]
      set group [lrange $sorted $from $to]
      set order [fix_chain_end [chain_order $group $band $start_south]]
      set bit [expr {$first + $part}]
      stitch_chain $bit $order "$port_in\[$bit\]" "$port_out\[$bit\]"
      puts [format "scan: chain %d on %s, %d flops, last %s" $bit $clock [llength $order] \
        [[lindex $order end] getName]]
    }
  }
}
