# ============================================================================
# spares.tcl: hist_part_lr spare cell groups over the logic region
# ============================================================================

source flow/common/platform.tcl
source flow/part/settings.tcl

load_stage $build_dir/2_floorplan.odb {slow fast} $sdc_file

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Logic region
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set top_of_srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_cell} {
    set top_of_srams [expr {max($top_of_srams, [[$inst getBBox] yMax])}]
  }
}
set region_lx [$core xMin]
set region_ux [$core xMax]
set region_ly [expr {$top_of_srams + [ord::microns_to_dbu $macro_halo]}]
set region_uy [$core yMax]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Data inputs share tie cells of at most spare_tie_fanout loads, and the
# flip-flop's reset gets a tie-high of its own. Its clock joins core_clk,
# so that the tree builder hangs it on the nearest leaf, because a clock pin
# on a tie would be an unclocked register.
set clock_net [[$block findBTerm $core_clock] getNet]
set site      [ord::microns_to_dbu $site_width]
set row       [ord::microns_to_dbu $row_height]

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_cell {master name} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "spares.tcl: cannot create $name of $master"
  }
  return $cell
}

proc data_inputs {inst} {
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    if {[$mterm getName] in {CLK RESET_B}} continue
    lappend pins [$mterm getName]
  }
  return $pins
}

set pitch_x [expr {($region_ux - $region_lx) / $spare_columns}]
set pitch_y [expr {($region_uy - $region_ly) / $spare_rows}]
set report  [list]
set group   0
for {set row_index 0} {$row_index < $spare_rows} {incr row_index} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set name "$spare_prefix$group"
    set cells {}
    foreach master $spare_cells {
      lappend cells [new_cell $master "${name}_[string map {sg13g2_ ""} $master]"]
    }

    set ties {}
    set tie_net ""
    set loads 0
    foreach cell $cells {
      foreach pin [data_inputs $cell] {
        if {$tie_net eq "" || $loads == $spare_tie_fanout} {
          set tie [new_cell $spare_tie_low "${name}_tielo_[llength $ties]"]
          set tie_net [new_net "${name}_low_[llength $ties]"]
          [$tie findITerm L_LO] connect $tie_net
          lappend ties $tie
          set loads 0
        }
        [$cell findITerm $pin] connect $tie_net
        incr loads
      }
      if {[$cell findITerm RESET_B] ne "NULL"} {
        set tie [new_cell $spare_tie_high "${name}_tiehi"]
        set high_net [new_net "${name}_high"]
        [$tie findITerm L_HI] connect $high_net
        [$cell findITerm RESET_B] connect $high_net
        [$cell findITerm CLK] connect $clock_net
        lappend ties $tie
      }
    }

    # One row, from the centre of the grid cell, on the site grid
    set members [concat $ties $cells]
    set width 0
    foreach cell $members {
      incr width [[$cell getMaster] getWidth]
    }
    set centre_x [expr {$region_lx + round(($column + 0.5) * $pitch_x)}]
    set centre_y [expr {$region_ly + round(($row_index + 0.5) * $pitch_y)}]
    set x [expr {[$core xMin] + (($centre_x - $width / 2 - [$core xMin]) / $site) * $site}]
    set row_number [expr {($centre_y - [$core yMin]) / $row}]
    set y [expr {[$core yMin] + $row_number * $row}]
    set orient [expr {$row_number % 2 ? "MX" : "R0"}]
    set start_x $x
    foreach cell $members {
      $cell setOrient $orient
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      incr x [[$cell getMaster] getWidth]
    }
    lappend report [list $group [ord::dbu_to_microns $start_x] [ord::dbu_to_microns $y] \
      [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + $row_height}] \
      [llength $cells] [llength $ties]]
    incr group
  }
}

# The gates stay out of repair. The flip-flop is left free, because the
# tree builder stops on a register that it may not touch.
foreach inst [$block getInsts] {
  if {[string first $spare_prefix [$inst getName]] != 0} continue
  if {![[$inst getMaster] isSequential]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[string first $spare_prefix [$net getName]] == 0} {
    set_dont_touch [get_nets [$net getName]]
  }
}

global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set reports $build_dir/reports
file mkdir $reports
set channel [open $reports/spares.txt w]
puts $channel "# Spare cell groups of hist_part_lr, written by flow/lr/spares.tcl"
puts $channel "# cells: [join $spare_cells {, }], ties: $spare_tie_low, $spare_tie_high"
puts $channel [format "# %-10s %9s %9s %9s %9s %6s %5s" group x0 y0 x1 y1 cells ties]
foreach entry $report {
  lassign $entry index x0 y0 x1 y1 cells ties
  puts $channel [format "  %-10s %9.2f %9.2f %9.2f %9.2f %6d %5d" $spare_prefix$index $x0 $y0 $x1 $y1 $cells $ties]
}
close $channel
set count [expr {$group * [llength $spare_cells]}]
puts "spares: $group groups, $count cells, [llength [$block getInsts]] instances in all"

save_stage $build_dir/2_3_spares 0
