# ============================================================================
# floorplan.tcl: hist_part_lr outline, SRAM rows and gap blockages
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

# A lane is named by the register that takes its pixel's valid bit, and an
# SRAM by the register that takes its first read-data bit
proc register_behind {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      return [$iterm getInst]
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set out [[$iterm getInst] getFirstOutput]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        set found [register_behind [$out getNet] [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc lane_name {register} {
  return [file rootname [$register getName]]
}

set lane_of_sram {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} continue
  set net [[$inst findITerm "$read_pin\[0\]"] getNet]
  set register [register_behind $net 2]
  if {$register eq ""} {
    error "floorplan.tcl: no register takes $read_pin\[0\] of [$inst getName]"
  }
  dict set lane_of_sram [lane_name $register] [$inst getName]
}
if {[dict size $lane_of_sram] != [llength $pixel_slots]} {
  error "floorplan.tcl: [dict size $lane_of_sram] SRAMs in distinct lanes, expected [llength $pixel_slots]"
}

set sram_of_pixel {}
for {set pixel 0} {$pixel < [llength $pixel_slots]} {incr pixel} {
  set register [register_behind [$block findNet "$pixel_port\[$pixel\]"] 4]
  if {$register eq "" || ![dict exists $lane_of_sram [lane_name $register]]} {
    error "floorplan.tcl: $pixel_port\[$pixel\] reaches no lane of an SRAM"
  }
  dict set sram_of_pixel $pixel [dict get $lane_of_sram [lane_name $register]]
}

# ----------------------------------------------------------------------------
# SRAM placement
# ----------------------------------------------------------------------------

set sram_master [[$block findInst [dict get $sram_of_pixel 0]] getMaster]
set sram_width  [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# West SRAMs flush with the core edge, east ones on the site grid next to
# the east edge, upper row on the row grid. The SRAM's pins lie on its
# south edge, so the lower row is mirrored to face north.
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
# Gap blockages
# ----------------------------------------------------------------------------

# Soft, so that only global placement keeps out. Repair, tree and port
# buffers still reach the gaps.
set gap_lx   [expr {$west_x + $sram_width}]
set gap_ux   $east_x
set lower_uy [expr {$lower_y + $sram_height}]
set upper_uy [expr {$upper_y + $sram_height}]
create_blockage -region [list $gap_lx $lower_y $gap_ux $lower_uy] -soft
create_blockage -region [list $gap_lx $upper_y $gap_ux $upper_uy] -soft
puts [format "gaps: %.2f to %.2f um wide %.2f, channel %.2f to %.2f um" \
  $gap_lx $gap_ux [expr {$gap_ux - $gap_lx}] $lower_uy $upper_y]

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

report_design_area
save_stage $build_dir/2_1_floorplan 0
