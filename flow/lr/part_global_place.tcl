# ============================================================================
# part_global_place.tcl: global placement with each lane at its SRAM
# ============================================================================

# Each lane is fenced into its half of the channel in front of its SRAM,
# and its read-data registers are held in front of their A_DOUT pins, since
# the read path has under 0.9 ns for the wire and skew. Fences and holds
# are taken off again before the stage is saved, because clock and repair
# buffers join no group and the detailed placer must be free to legalize.

proc lr_sram_lane {sram} {
  set iterm [$sram findITerm "$::read_pin\[0\]"]
  foreach sink [[$iterm getNet] getITerms] {
    if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
      return [file rootname [[$sink getInst] getName]]
    }
  }
  error "part_global_place.tcl: no register takes $::read_pin\[0\] of [$sram getName]"
}

proc lr_hold_lanes {command op} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set halo  [ord::microns_to_dbu $::macro_halo]
  set row   [ord::microns_to_dbu $::row_height]
  set site  [ord::microns_to_dbu $::site_width]

  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_cell} {
      lappend srams $inst
    }
  }
  set lower_uy 0
  set upper_ly [$core yMax]
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$box yMin] == [$core yMin]} {
      set lower_uy [expr {max($lower_uy, [$box yMax])}]
    } else {
      set upper_ly [expr {min($upper_ly, [$box yMin])}]
    }
  }
  set middle_y [expr {[$core yMin] + (($lower_uy + $upper_ly) / 2 - [$core yMin]) / $row * $row}]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]

  set ::lr_held {}
  foreach sram $srams {
    set box   [$sram getBBox]
    set lane  [lr_sram_lane $sram]
    set lower [expr {[$box yMin] == [$core yMin]}]
    set west  [expr {[$box xMin] == [$core xMin]}]
    set lx [expr {$west ? [$core xMin] : $middle_x}]
    set ux [expr {$west ? $middle_x : [$core xMax]}]
    set ly [expr {$lower ? $lower_uy + $halo : $middle_y}]
    set uy [expr {$lower ? $middle_y : $upper_ly - $halo}]

    set name   "$::lane_fence_prefix[lindex [regexp -inline {\d+} $lane] 0]"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $lx $ly $ux $uy
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
      if {[string first "$lane." [$inst getName]] == 0} {
        $group addInst $inst
        incr count
      }
    }

    # The row next to the halo, the first above the lower row or the last
    # below the upper one
    set first_row [expr {([$core yMin] + ($ly - [$core yMin] + $row - 1) / $row * $row)}]
    set last_row  [expr {[$core yMin] + ($uy - [$core yMin]) / $row * $row - $row}]
    set hold_y    [expr {$lower ? $first_row : $last_row}]
    set orient    [expr {(($hold_y - [$core yMin]) / $row) % 2 ? "MX" : "R0"}]
    set held 0
    foreach iterm [$sram getITerms] {
      if {![string match "$::read_pin\\\[*" [[$iterm getMTerm] getName]]} continue
      foreach sink [[$iterm getNet] getITerms] {
        set register [$sink getInst]
        if {![$sink isInputSignal] || ![[$register getMaster] isSequential]} continue
        set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        set x [expr {$pin_x - [[$register getMaster] getWidth] / 2}]
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
        $register setOrient $orient
        $register setLocation $x $hold_y
        $register setPlacementStatus FIRM
        lappend ::lr_held $register
        incr held
      }
    }
    puts [format "lr: %s, %d cells fenced into %.2f %.2f %.2f %.2f um, %d read-data registers held at y %.2f" \
      $lane $count [ord::dbu_to_microns $lx] [ord::dbu_to_microns $ly] [ord::dbu_to_microns $ux] \
      [ord::dbu_to_microns $uy] $held [ord::dbu_to_microns $hold_y]]
    if {$count == 0 || $held != 16} {
      error "part_global_place.tcl: lane $lane has $count cells and $held held registers"
    }
  }
}

proc lr_free_lanes {command code result op} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    if {[string first $::lane_fence_prefix [$region getName]] != 0} continue
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  foreach register $::lr_held {
    $register setPlacementStatus PLACED
  }
  puts "lr: lane fences taken off, [llength [$block getRegions]] regions left,\
    [llength $::lr_held] read-data registers free"
}

trace add execution global_placement enter lr_hold_lanes
trace add execution global_placement leave lr_free_lanes
source flow/part/global_place.tcl
