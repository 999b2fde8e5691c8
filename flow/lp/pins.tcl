# ============================================================================
# pins.tcl: partition pins where the released layout has them
# ============================================================================

source flow/common/platform.tcl
source flow/part/settings.tcl

load_stage $build_dir/2_1_floorplan.odb {slow fast} $sdc_file

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Released pins
# ----------------------------------------------------------------------------

# The pin placer orders pins by the netlist, and with the lp netlist it
# moved most of them. The top keeps the released pins, so every signal pin
# is placed again on the layer and shape of the released DEF.
proc released_pins {def_file} {
  set channel [open $def_file r]
  set text [read $channel]
  close $channel
  if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> body]} {
    error "pins.tcl: no PINS section in $def_file"
  }
  set pins {}
  foreach item [regexp -all -inline -- {- \S+ [^;]*;} $body] {
    set words [regexp -all -inline {\S+} $item]
    set name [lindex $words 1]
    if {[regexp {USE (POWER|GROUND)} $item]} continue
    set ports [regexp -all -inline {\+ PORT} $item]
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $item -> layer x1 y1 x2 y2]
        || ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $item -> x y]
        || [llength $ports] > 1} {
      error "pins.tcl: pin $name is not one shape placed N: $item"
    }
    dict set pins $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $pins
}

set pins [released_pins $released_def]

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    error "pins.tcl: $name has no pin in $released_def"
  }
  lassign [dict get $pins $name] layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer \
    -location [list [ord::dbu_to_microns [expr {($x1 + $x2) / 2}]] [ord::dbu_to_microns [expr {($y1 + $y2) / 2}]]] \
    -pin_size [list [ord::dbu_to_microns [expr {$x2 - $x1}]] [ord::dbu_to_microns [expr {$y2 - $y1}]]]
  incr placed
}
if {$placed != [dict size $pins]} {
  error "pins.tcl: placed $placed pins, the released DEF has [dict size $pins]"
}
puts "pins: $placed signal pins placed as in $released_def"

save_stage $build_dir/2_1_pins 0
