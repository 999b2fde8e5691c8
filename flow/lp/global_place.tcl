# ============================================================================
# global_place.tcl: released global placement with the lanes fenced
# ============================================================================

# Without a fence the placer spread engine 0 over the lane channel and moved
# lanes 2 and 3 north of their SRAMs, whose pins face the channel. Their
# wires then climbed through the upper gap, and global route overflowed
# there. The lanes are fenced into the channel for global placement alone,
# and the fence is taken off again before the stage is saved, because clock
# and repair buffers join no group and would be barred from the channel.
proc lp_fence_lanes {command op} {
  set block [ord::get_db_block]
  set lower_uy {}
  set upper_ly {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_cell} continue
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box yMin]] < 100} {
      lappend lower_uy [$box yMax]
    } else {
      lappend upper_ly [$box yMin]
    }
  }
  if {[llength $lower_uy] != 2 || [llength $upper_ly] != 2} {
    error "global_place.tcl: expected two SRAMs in each row"
  }
  set core   [$block getCoreArea]
  set region [odb::dbRegion_create $block $::lane_fence_name]
  odb::dbBox_create $region [$core xMin] [tcl::mathfunc::max {*}$lower_uy] \
    [$core xMax] [tcl::mathfunc::min {*}$upper_ly]
  set group [odb::dbGroup_create $region $::lane_fence_name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $::lane_pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "global_place.tcl: no cell matches $::lane_pattern"
  }
  set box [lindex [$region getBoundaries] 0]
  puts [format "lp: %d lane cells fenced into %.2f %.2f %.2f %.2f um" $count \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc lp_free_lanes {command code result op} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    if {[$region getName] ne $::lane_fence_name} continue
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  puts "lp: lane fence taken off, [llength [$block getRegions]] regions left"
}

trace add execution global_placement enter lp_fence_lanes
trace add execution global_placement leave lp_free_lanes
source flow/part/global_place.tcl
