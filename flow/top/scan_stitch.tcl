# ============================================================================
# scan_stitch.tcl: stitch the top's scan chains through the partitions
# ============================================================================

source flow/top/common.tcl

load_checkpoint 3_1_global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set scan_masters {}
foreach {plain scan} [array get scan_flop] {
  lappend scan_masters $scan
}

# The port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        foreach input {CLK A} {
          set next [[$pin getInst] findITerm $input]
          if {$next ne "NULL"} {
            break
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc first_stage {inst} {
  foreach pattern $::sync_first_stage {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Top segments
# ----------------------------------------------------------------------------

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  switch -- $port {
    core_clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default  { error "[$inst getName] is clocked from '$port', which has no chain" }
  }
}

# Flops are taken in bands of 20 um, west to east and back again, and the
# core clock's run is cut into equal segments, one per chain.
proc snake_order {insts} {
  set band [expr {20 * $::dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap item $keyed {lindex $item 0}]
}

set core_flops [snake_order $core_flops]
set per_chain  [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set segment($chain) [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set clock($chain)   core_clk
}
set segment($ring_chain) [snake_order $ring_flops]
set clock($ring_chain)   ring_clk

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set parts      [partition_insts]
set first_part [lindex $parts 0]
set chains     [open $build_dir/scan_chains.txt w]
set report     [open $build_dir/reports/scan_stitch.rpt w]

for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set entry    [$first_part findITerm "scan_in\[$chain\]"]
  set flops    $segment($chain)

  # Run the segment in whichever direction is shorter from port to partition.
  if {[llength $flops] > 1} {
    set forward [expr {[distance [centre $scan_in] [centre [lindex $flops 0]]] \
                     + [distance [centre [lindex $flops end]] [centre $entry]]}]
    set reverse [expr {[distance [centre $scan_in] [centre [lindex $flops end]]] \
                     + [distance [centre [lindex $flops 0]] [centre $entry]]}]
    if {$reverse < $forward} {
      set flops [lreverse $flops]
    }
  }

  # The top's segment ends at the first partition, and never on a
  # synchronizer's first stage, so the last other flop moves to the end.
  if {[llength $flops] > 0 && [first_stage [lindex $flops end]]} {
    for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $flops $index]]} {
        set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
        break
      }
    }
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  puts $chains "chain $chain clock $clock($chain)"
  puts $chains "  port scan_in\[$chain\]"
  foreach flop $flops {
    attach [$flop findITerm SCD] $net
    set net [[$flop findITerm Q] getNet]
    puts $chains "  flop [$flop getName]"
  }

  # Each partition's chain already ends in a lockup latch of its own, so the
  # partitions follow one another with no cell between them.
  set index 0
  foreach part $parts {
    attach [$part findITerm "scan_in\[$chain\]"] $net
    set net [odb::dbNet_create $block "scan_${chain}_part${index}_out"]
    attach [$part findITerm "scan_out\[$chain\]"] $net
    puts $chains "  partition [$part getName]"
    incr index
  }

  $scan_out disconnect
  $scan_out connect $net
  puts $chains "  port scan_out\[$chain\]"
  puts $report [format "chain %d on %-8s %5d top flops, %d partitions" \
    $chain $clock($chain) [llength $flops] [llength $parts]]
}
close $chains

# ----------------------------------------------------------------------------
# Leftovers of the tied-off ports
# ----------------------------------------------------------------------------

set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tie_cells} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" ? $iterm : [continue]}
  }] 0]
  set net [$output getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed
  }
}
puts $report "tie cells and nets left without loads, removed: $removed"
close $report

save_checkpoint 3_2_scan_stitch
