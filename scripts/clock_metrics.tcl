# ============================================================================
# clock_metrics.tcl: core_clk insertion delay and skew, both levels
# ============================================================================

set clock_corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set ::env(FLAT_CORNERS) $clock_corner
set ::env(SIGNOFF_MODE) func

set flat_load_only 1
source scripts/flat_timing.tcl

set insertion_limit      5.1
set partition_skew_limit 0.6
set block_skew_limit     0.8

# Arrivals are nominal. The derates of the constraints would add the spread
# between early and late cells to every skew.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

if {!$routed} {
  puts "clock_metrics: no SPEF given, so the clock tree and its wires are not counted"
}

# ----------------------------------------------------------------------------
# Arrivals at the sinks
# ----------------------------------------------------------------------------

# Flops, lockup latches and SRAM clock pins, grouped by partition
set groups {}
set unclocked {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name    [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked $name
    continue
  }
  set group top
  foreach part $partitions {
    if {[string match "$part/*" $name]} {
      set group $part
    }
  }
  dict lappend groups $group [list $arrival $name]
  dict lappend groups block [list $arrival $name]
}

if {![dict exists $groups block]} {
  puts "clock_metrics: no register on core_clk"
  exit 2
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set failed 0
if {[llength $unclocked] > 0} {
  puts "clock_metrics: FAIL, [llength $unclocked] clock pins without a core_clk arrival, such as [lindex $unclocked 0]"
  set failed 1
}

proc verdict {value limit} {
  global failed
  if {$value > $limit} {
    set failed 1
    return FAIL
  }
  return PASS
}

foreach group [concat $partitions top block] {
  if {![dict exists $groups $group]} {
    continue
  }
  set sorted [lsort -real -index 0 [dict get $groups $group]]
  lassign [lindex $sorted 0] early early_pin
  lassign [lindex $sorted end] late late_pin
  set skew [expr {$late - $early}]
  set line [format "%-4s %-8s %5d sinks   %6.3f to %6.3f ns   skew %6.3f ns" \
    $clock_corner $group [llength $sorted] $early $late $skew]
  if {$group eq "block"} {
    append line [format "   insertion %s (%.1f)   skew %s (%.1f)" \
      [verdict $late $insertion_limit] $insertion_limit [verdict $skew $block_skew_limit] $block_skew_limit]
  } elseif {$group ne "top"} {
    append line [format "   skew %s (%.1f)" [verdict $skew $partition_skew_limit] $partition_skew_limit]
  }
  puts $line
  if {$group eq "block"} {
    puts "     earliest $early_pin"
    puts "     latest   $late_pin"
  }
}

if {$failed} {
  puts "clock_metrics: FAIL at the $clock_corner corner"
  exit 1
}
puts "clock_metrics: PASS at the $clock_corner corner"
