# ============================================================================
# route.tcl: detailed routing of the changed nets
# ============================================================================

source flow/eco1/common.tcl

load_checkpoint eco_6_repair
use_mode flow
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------

# The incremental sessions took the wires off every net whose pins
# changed. Every other net is held, so that the router routes those alone.
set touched {}
foreach file [glob $build_dir/touched_*.txt] {
  set in [open $file]
  foreach name [split [string trim [read $in]] \n] {
    dict set touched $name 1
  }
  close $in
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [list [$wire getLength] [$wire count]]
}

set held {}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set before [$net getName] [wire_signature $net]
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "eco: [dict size $touched] nets to route, [llength $held] held"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer \
  -output_drc $build_dir/reports/route_drc.rpt \
  -verbose 1

foreach net $held {
  $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Rerouted nets
# ----------------------------------------------------------------------------

set out [open $build_dir/reports/route_nets.rpt w]
set changed 0
set outside 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set now  [wire_signature $net]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed
    set kind [expr {[dict exists $touched $name] ? "changed" : "outside"}]
    if {$kind eq "outside"} {
      incr outside
    }
    puts $out [format "%-8s %s" $kind $name]
  }
}
close $out
puts "eco: $changed nets with new wiring, $outside of them outside the edit"

save_checkpoint eco_7_route
