# ============================================================================
# readback_views.tcl: a block's abstract and timing views in the timer
# ============================================================================

source flow/common/platform.tcl

set cell   [env_or READBACK_CELL ""]
set lef    [env_or READBACK_LEF ""]
set libs   [env_or READBACK_LIBS ""]
set probe  [env_or READBACK_PROBE ""]
set arcs   [env_or READBACK_ARCS ""]
set driver [env_or READBACK_DRIVER ""]
set load   [env_or READBACK_LOAD ""]

foreach {name value} [list READBACK_CELL $cell READBACK_LEF $lef READBACK_LIBS $libs READBACK_PROBE $probe] {
  if {$value eq ""} {
    puts "readback: $name is not set"
    exit 2
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The word CORNER in READBACK_LIBS stands for slow and fast
read_lef $tech_lef
read_lef $lef
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner [string map [list CORNER $corner] $libs]
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL" || $master eq ""} {
  puts "readback: $lef holds no macro $cell"
  exit 2
}

# ----------------------------------------------------------------------------
# One-instance netlist
# ----------------------------------------------------------------------------

# Every signal pin of the abstract becomes a port of the probe of the same
# name, with bus bits gathered into vectors
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base [list $bit $direction]
  } else {
    dict set buses $name [list [list "" $direction]]
  }
}

set ports {}
set declarations {}
set connections {}
dict for {base bits} $buses {
  lappend ports $base
  set direction [lindex $bits 0 1]
  set indices [lmap bit $bits {lindex $bit 0}]
  if {[lindex $indices 0] eq ""} {
    lappend declarations "  $direction $base;"
  } else {
    set high [tcl::mathfunc::max {*}$indices]
    set low  [tcl::mathfunc::min {*}$indices]
    if {$high - $low + 1 != [llength $indices]} {
      puts "readback: bus $base of $cell has gaps"
      exit 2
    }
    lappend declarations "  $direction \[$high:$low\] $base;"
  }
  lappend connections "    .$base\($base\)"
}

file mkdir [file dirname $probe]
set out [open $probe w]
puts $out "module ${cell}_probe ([join $ports {, }]);"
puts $out [join $declarations "\n"]
puts $out "  $cell u_block (\n[join $connections ",\n"]\n  );"
puts $out "endmodule"
close $out

read_verilog $probe
link_design ${cell}_probe

# The ports' drive and load of sign-off, so that the arcs are read at the
# slews and loads that sign-off times
if {$driver ne ""} {
  set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] [all_inputs]
}
if {$load ne ""} {
  set_load $load [all_outputs]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set instance [get_cells u_block]
puts "readback instance u_block [get_property $instance ref_name] [get_name [get_property $instance liberty_cell]]"
puts "readback size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"

foreach lib_pin [get_lib_pins -of_objects [get_property $instance liberty_cell]] {
  puts "readback lib_pin [get_name $lib_pin] [get_property $lib_pin direction]"
}

# Arcs of the instance, counted at both ends
set counts {}
foreach edge [get_timing_edges -of_objects $instance] {
  foreach end {from_pin to_pin} {
    dict incr counts [get_name [get_property $edge $end]]
  }
}
foreach port [get_ports *] {
  set pin_name [get_name $port]
  set count [expr {[dict exists $counts $pin_name] ? [dict get $counts $pin_name] : 0}]
  puts "readback port $pin_name [get_property $port direction] $count"
}

# Delays of the named arcs, slow and fast
foreach {from to} $arcs {
  with_output_to_variable text {report_edges -from [get_pins u_block/$from] -to [get_pins u_block/$to] -digits 3}
  foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
      puts "readback arc $from $to | $line"
    }
  }
}
puts "readback done"
