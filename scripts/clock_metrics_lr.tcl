# ============================================================================
# clock_metrics_lr.tcl: ring_clk insertion delay and skew beside core_clk's
# ============================================================================
#
# The released check measures core_clk and ends on its verdict if it fails.
# The ring clock's sinks are then measured the same way, nominal arrivals
# from the block pin, grouped by partition, against the same limits
# (Specification, section 11: 5.1 ns of insertion, skew 0.6 ns in a
# partition and 0.8 ns across the block).

source scripts/clock_metrics.tcl

set ring_groups {}
set ring_unclocked {}
foreach pin [all_registers -clock ring_clk -clock_pins] {
  set name    [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend ring_unclocked $name
    continue
  }
  set group top
  foreach part $partitions {
    if {[string match "$part/*" $name]} {
      set group $part
    }
  }
  dict lappend ring_groups $group [list $arrival $name]
  dict lappend ring_groups block [list $arrival $name]
}

set failed 0
if {![dict exists $ring_groups block]} {
  puts "clock_metrics: FAIL, no register on ring_clk"
  exit 1
}
if {[llength $ring_unclocked] > 0} {
  puts "clock_metrics: FAIL, [llength $ring_unclocked] clock pins without a ring_clk arrival,\
    such as [lindex $ring_unclocked 0]"
  set failed 1
}

foreach group [concat $partitions top block] {
  if {![dict exists $ring_groups $group]} {
    continue
  }
  set sorted [lsort -real -index 0 [dict get $ring_groups $group]]
  lassign [lindex $sorted 0] early early_pin
  lassign [lindex $sorted end] late late_pin
  set skew [expr {$late - $early}]
  set line [format "%-4s ring %-8s %5d sinks   %6.3f to %6.3f ns   skew %6.3f ns" \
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
  puts "clock_metrics: FAIL on ring_clk at the $clock_corner corner"
  exit 1
}
puts "clock_metrics: PASS on ring_clk at the $clock_corner corner"
