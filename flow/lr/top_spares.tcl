# ============================================================================
# top_spares.tcl: spare cell groups along the top strip
# ============================================================================

source flow/top/common.tcl

load_checkpoint 2_3_scan_swap

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [to_dbu $site_width]

# ----------------------------------------------------------------------------
# Row of the groups
# ----------------------------------------------------------------------------

set part_top 0
foreach part [partition_insts] {
  set part_top [expr {max($part_top, [[$part getBBox] yMax])}]
}

set strip_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $part_top} {
    lappend strip_rows [list [[$row getBBox] yMin] $row]
  }
}
if {[llength $strip_rows] == 0} {
  error "the top strip has no rows"
}
set strip_rows [lsort -integer -index 0 $strip_rows]
set spare_row  [lindex $strip_rows [expr {[llength $strip_rows] / 2}] 1]
set row_box    [$spare_row getBBox]
set row_y      [$row_box yMin]
set row_orient [$spare_row getOrient]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Each group holds its cells side by side. Data inputs take two tie-low
# cells, which keeps each tie net within the library's fanout limit of 8,
# and the flip-flop's reset a tie-high cell. The flip-flop's clock is on
# the core clock's root net, so the tree builder gives it a leaf.
set clock_net [[$block findBTerm $spare_clock] getNet]
set inputs {
  sg13g2_inv_1    {A low_gates}
  sg13g2_nand2_1  {A low_gates B low_gates}
  sg13g2_nor2_1   {A low_gates B low_gates}
  sg13g2_mux2_1   {A0 low_other A1 low_other S low_other}
  sg13g2_dfrbpq_1 {D low_other RESET_B high}
}
set cell_names {
  sg13g2_inv_1 inv sg13g2_nand2_1 nand2 sg13g2_nor2_1 nor2 sg13g2_mux2_1 mux2 sg13g2_dfrbpq_1 flop
}
set ties [list low_gates $spare_tie_low low_other $spare_tie_low high $spare_tie_high]

proc place_cell {inst x} {
  global row_y row_orient
  $inst setOrient $row_orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
}

set width [expr {[$row_box xMax] - [$row_box xMin]}]
set spares {}
set fixed  {}
for {set group 0} {$group < $spare_groups} {incr group} {
  set stem "${spare_prefix}${group}"
  set x    [expr {[$row_box xMin] + ($width * (2 * $group + 1) / (2 * $spare_groups)) / $site * $site}]

  set tie_nets {}
  foreach {kind master_name} $ties {
    set net    [odb::dbNet_create $block ${stem}_$kind]
    set master [$db findMaster $master_name]
    set inst   [odb::dbInst_create $block $master ${stem}_tie_$kind]
    [$inst findITerm [expr {$master_name eq $spare_tie_low ? "L_LO" : "L_HI"}]] connect $net
    place_cell $inst $x
    incr x [$master getWidth]
    dict set tie_nets $kind $net
    lappend fixed $inst
  }

  foreach master_name $spare_cells {
    set master [$db findMaster $master_name]
    set inst   [odb::dbInst_create $block $master ${stem}_[dict get $cell_names $master_name]]
    foreach {pin kind} [dict get $inputs $master_name] {
      [$inst findITerm $pin] connect [dict get $tie_nets $kind]
    }
    if {$master_name eq "sg13g2_dfrbpq_1"} {
      [$inst findITerm CLK] connect $clock_net
    } else {
      lappend fixed $inst
    }
    place_cell $inst $x
    incr x [$master getWidth]
    lappend spares $inst
  }
  if {$x > [$row_box xMax]} {
    error "spare group $group runs past the row's east end"
  }
}

# Repair leaves the gates, ties and their nets alone. The flip-flops stay
# free of dont_touch, which the tree builder refuses on a sink.
set_dont_touch [get_cells [lmap inst $fixed {$inst getName}]]
set_dont_touch [get_nets ${spare_prefix}*]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $build_dir/reports/spares.txt w]
puts $report [format "%-18s %-16s %10s %10s" instance cell "x um" "y um"]
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts $report [format "%-18s %-16s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] [to_um $x] [to_um $y]]
}
close $report
puts "spares: [llength $spares] cells in $spare_groups groups on the row at [format %.2f [to_um $row_y]] um"

save_checkpoint 2_4_spares
