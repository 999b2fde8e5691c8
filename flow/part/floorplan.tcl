# ============================================================================
# floorplan.tcl: hist_part outline, SRAM rows, blockages and pins
# ============================================================================

source flow/common/platform.tcl
source flow/part/settings.tcl

read_physical
read_libraries {slow fast}
read_verilog $netlist
link_design $design
read_constraints $sdc_file

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

lassign $core_margin margin_bottom margin_top margin_left margin_right
set core_height [expr {$core_rows * $row_height}]
set core_lx     $margin_left
set core_ly     $margin_bottom
set core_ux     [expr {$core_lx + $core_width}]
set core_uy     [expr {$core_ly + $core_height}]
set die_ux      [expr {$core_ux + $margin_right}]
set die_uy      [expr {$core_uy + $margin_top}]

initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $site_name
make_core_tracks
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# SRAM to pixel
# ----------------------------------------------------------------------------

# Each pixel's lane is named by the register that takes its port bit
proc lane_of_pixel {port_name} {
  set net [[ord::get_db_block] findNet $port_name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      return [file rootname [$inst getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set out [[$iterm getInst] getFirstOutput]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        return [lane_of_pixel [[$out getNet] getName]]
      }
    }
  }
  error "no register takes $port_name"
}

# Registers within a few cells of an SRAM's signal pins, by name
proc registers_near {sram depth} {
  set names {}
  set frontier {}
  foreach iterm [$sram getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen {}
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $sram || [[$inst getMaster] isBlock]} continue
        if {[[$inst getMaster] isSequential]} {
          lappend names [$inst getName]
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $names
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_cell} {
    lappend srams $inst
  }
}
if {[llength $srams] != [llength $pixel_slots]} {
  error "expected [llength $pixel_slots] SRAMs, found [llength $srams]"
}

set lanes {}
for {set pixel 0} {$pixel < [llength $pixel_slots]} {incr pixel} {
  lappend lanes [lane_of_pixel "$pixel_port\[$pixel\]"]
}
puts "lanes: $lanes"

# Score each SRAM against each lane and take the best free pairing
set score {}
foreach sram $srams {
  set near [registers_near $sram 4]
  for {set pixel 0} {$pixel < [llength $lanes]} {incr pixel} {
    set lane [lindex $lanes $pixel]
    set count 0
    foreach name $near {
      if {[string first "$lane." $name] == 0} {
        incr count
      }
    }
    lappend score [list $count [$sram getName] $pixel]
  }
}
set sram_of_pixel {}
set taken {}
foreach entry [lsort -integer -decreasing -index 0 $score] {
  lassign $entry count name pixel
  if {[dict exists $sram_of_pixel $pixel] || $name in $taken} continue
  if {$count == 0} {
    error "SRAM $name shares no register with any free lane"
  }
  dict set sram_of_pixel $pixel $name
  lappend taken $name
}

# ----------------------------------------------------------------------------
# SRAM placement
# ----------------------------------------------------------------------------

set sram_master [[lindex $srams 0] getMaster]
set sram_width  [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# West SRAMs flush with the core edge, east ones on the site grid next to
# the east edge, upper row on the row grid
set west_x  $core_lx
set east_x  [expr {$core_lx + floor(($core_width - $sram_width) / $site_width) * $site_width}]
set lower_y $core_ly
set upper_y [expr {$core_ly + ceil(($sram_height + $channel_height) / $row_height) * $row_height}]

set slot_place [dict create \
  lower_west [list $west_x $lower_y MX] \
  lower_east [list $east_x $lower_y MX] \
  upper_west [list $west_x $upper_y R0] \
  upper_east [list $east_x $upper_y R0]]

dict for {pixel name} $sram_of_pixel {
  lassign [dict get $slot_place [lindex $pixel_slots $pixel]] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  puts [format "pixel %d  %-32s %-10s %8.2f %8.2f %s" $pixel $name \
    [lindex $pixel_slots $pixel] $x $y $orient]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

# Soft blockages over the mouths of both gaps keep the placer from choking
# the wires that fan out of the gaps into the channel and the logic region
set gap_lx   [expr {$west_x + $sram_width}]
set gap_ux   $east_x
set lower_uy [expr {$lower_y + $sram_height}]
set upper_uy [expr {$upper_y + $sram_height}]
foreach {y1 y2} [list \
    [expr {$lower_uy - $mouth_depth}] $lower_uy \
    $upper_y [expr {$upper_y + $mouth_depth}] \
    [expr {$upper_uy - $mouth_depth}] $upper_uy] {
  create_blockage -region [list $gap_lx $y1 $gap_ux $y2] -soft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set south [ports_matching $south_ports]
set north [ports_matching $north_ports]
foreach name [ports_matching {scan_in* scan_out*}] {
  regexp {\[(\d+)\]} $name -> bit
  if {$bit < $core_chains} {
    lappend south $name
  } else {
    lappend north $name
  }
}
foreach name [ports_matching *] {
  set sides [expr {($name in $south) + ($name in $north)}]
  if {$sides != 1} {
    error "port $name matches $sides sides"
  }
}
puts "pins: [llength $south] south, [llength $north] north"

# Clock at the centre of the south edge, the rest of the south pins in the
# lower gap between the SRAMs' halos
set clock_x [expr {round(($core_lx + $core_width / 2.0) / $site_width) * $site_width}]
place_pin -pin_name $clock_pin -layer $clock_pin_layer -location [list $clock_x 0] \
  -force_to_die_boundary
set south [lsearch -all -inline -not -exact $south $clock_pin]

set pin_lx [expr {$gap_lx + $macro_halo}]
set pin_ux [expr {$gap_ux - $macro_halo}]
set_io_pin_constraint -pin_names $south -region bottom:$pin_lx-$pin_ux
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_layers -min_distance $pin_spacing \
  -corner_avoidance $macro_halo

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

report_design_area
save_stage $build_dir/2_1_floorplan 0
