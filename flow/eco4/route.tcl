# ============================================================================
# route.tcl: ECO 4's nets routed again, every other wire held
# ============================================================================
#
# A scratch session from the edited DEF. Every net but those of the change
# becomes special, its wiring special wires, so that the router can neither
# move nor reroute it. The nets of the change, whose wiring the edit took
# off, are routed from scratch on Metal1 to Metal5. The session fails on a
# rule violation, an antenna violation, a wiring fault or a shape above
# Metal5; no diode is ever added, since a diode is a base-layer cell. It
# writes a DEF whose only signal wiring is that of the change, which
# scripts/eco3_splice.py puts into the edited DEF.
#
# Environment: ECO_LEFS, ECO_DEF, ECO_ROUTE_NETS, ECO_OUT (stem).

foreach name {ECO_LEFS ECO_DEF ECO_ROUTE_NETS ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "route.tcl: $name is not set"
  }
}
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set route_nets $::env(ECO_ROUTE_NETS)
set report [open $::env(ECO_OUT).rpt w]

proc note {text} {
  puts $::report $text
  puts "eco4: $text"
}

# Shapes of a net's wiring: "LAYER x0 y0 x1 y1", a via by its name
proc shapes_of {net} {
  set out {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $out
  }
  set it    [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $it begin $wire
  while {[$it next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        lappend out [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      lappend out [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $out
}

foreach name $route_nets {
  if {[$block findNet $name] eq "NULL"} {
    error "route.tcl: no net $name"
  }
}

# ----------------------------------------------------------------------------
# Hold every other wire
# ----------------------------------------------------------------------------

set held {}
set held_shapes 0
foreach net [$block getNets] {
  if {[$net getName] in $route_nets} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net FIXED]
  set it    [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $it begin $wire
  while {[$it next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
note "held: [llength $held] nets, $held_shapes shapes, as special wiring"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
global_route
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -droute_end_iter 64 \
  -output_drc $::env(ECO_OUT)_drc.rpt -verbose 1

set channel [open $::env(ECO_OUT)_drc.rpt r]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $::env(ECO_OUT)_antenna.rpt]
set opens [check_wiring]
note "router: $violations rule violations, $antennas antenna violations, $opens wiring faults"

# ----------------------------------------------------------------------------
# Checks of the change
# ----------------------------------------------------------------------------

set faults 0
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4}
foreach name [lsort $route_nets] {
  set net   [$block findNet $name]
  set after [shapes_of $net]
  set layers [lsort -unique [lmap shape $after {lindex $shape 0}]]
  set length 0
  foreach shape $after {
    lassign $shape layer x0 y0 x1 y1
    if {[string match Metal* $layer]} {
      set length [expr {$length + max($x1 - $x0, $y1 - $y0)}]
    }
  }
  set outside [lmap layer $layers {expr {$layer in $allowed ? [continue] : $layer}}]
  note [format "net %-28s %4d shapes, %8.2f um of metal (longest sides) on %s" $name [llength $after] \
    [expr {$length / double([$block getDbUnitsPerMicron])}] [join $layers {, }]]
  if {[llength $outside] > 0} {
    note "FAIL: $name has shapes on $outside"
    incr faults
  }
}

# The held wiring goes before the DEF is written, since only the change's
# wiring is taken from it
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $::env(ECO_OUT).def
close $report

if {$violations + $antennas + $opens + $faults > 0} {
  error "route.tcl: $violations rule violations, $antennas antenna violations, $opens wiring faults,\
    $faults faults of the change"
}
