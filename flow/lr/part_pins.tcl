# ============================================================================
# part_pins.tcl: hist_part_lr pins on the sides of the data flow
# ============================================================================

source flow/common/platform.tcl
source flow/part/settings.tcl

load_stage $build_dir/2_1_floorplan.odb {slow fast} $sdc_file

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sides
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
    error "part_pins.tcl: port $name matches $sides sides"
  }
}
puts "pins: [llength $south] south, [llength $north] north"

# ----------------------------------------------------------------------------
# Lower gap
# ----------------------------------------------------------------------------

set lower {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} continue
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box yMin]] < 100} {
    lappend lower [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] $inst]
  }
}
if {[llength $lower] != 2} {
  error "part_pins.tcl: expected two SRAMs in the lower row, found [llength $lower]"
}
lassign [lsort -real -index 0 $lower] west east
set gap_lx [expr {[lindex $west 1] + $macro_halo}]
set gap_ux [expr {[lindex $east 0] - $macro_halo}]

# Clock at the centre of the south edge
set core [$block getCoreArea]
set centre [expr {([ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [$core xMax]]) / 2.0}]
set clock_x [expr {round($centre / $site_width) * $site_width}]
place_pin -pin_name $clock_pin -layer $clock_pin_layer -location [list $clock_x 0] \
  -force_to_die_boundary
set south [lsearch -all -inline -not -exact $south $clock_pin]

# ----------------------------------------------------------------------------
# Pixel ports
# ----------------------------------------------------------------------------

# The ports of each pixel go to the quarter of the gap nearest its lane,
# found from the SRAM that its lane reads
proc pixel_of_sram {sram} {
  set lane ""
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getName] ne "$::read_pin\[0\]"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {[[[$sink getInst] getMaster] isSequential]} {
        set lane [file rootname [[$sink getInst] getName]]
      }
    }
  }
  if {![regexp {g_pixel\\?\[(\d+)\\?\]} $lane -> pixel]} {
    error "part_pins.tcl: no lane reads [$sram getName]"
  }
  return $pixel
}

set slot_of_pixel {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} continue
  set box [$inst getBBox]
  set row [expr {[ord::dbu_to_microns [$box yMin]] < 100 ? "lower" : "upper"}]
  set side [expr {[ord::dbu_to_microns [$box xMin]] < $centre ? "west" : "east"}]
  dict set slot_of_pixel [pixel_of_sram $inst] ${row}_$side
}

set quarter [expr {($gap_ux - $gap_lx) / 4.0}]
dict for {pixel slot} $slot_of_pixel {
  set index [lsearch -exact $pixel_pin_order $slot]
  set from  [expr {$gap_lx + $index * $quarter}]
  set to    [expr {$from + $quarter}]
  set names [ports_matching [list "pix_valid\\\[$pixel\\\]" "pix_ready\\\[$pixel\\\]"]]
  for {set bit [expr {10 * $pixel}]} {$bit < 10 * ($pixel + 1)} {incr bit} {
    lappend names "pix_bin\[$bit\]"
  }
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.2f-%.2f" $from $to]
  puts [format "pins: pixel %d (%s) in %.2f to %.2f um, %d ports" $pixel $slot $from $to [llength $names]]
  set south [lsearch -all -inline -not -regexp $south "^pix_(valid|ready)\\\[$pixel\\\]$"]
}
set south [lsearch -all -inline -not -glob $south {pix_bin*}]

# ----------------------------------------------------------------------------
# Other ports
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" $gap_lx $gap_ux]
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_layers -min_distance $pin_spacing \
  -corner_avoidance $macro_halo

save_stage $build_dir/2_1_pins 0
