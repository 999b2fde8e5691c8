# ============================================================================
# timing.tcl: constraint modes of the top once its tree is built
# ============================================================================

# Setup is repaired in the functional mode, since the flow variant of the
# constraints also bounds scan_en into the ring clock's registers from the
# core tree's mean arrival. Hold is repaired in the flow variant, which
# leaves scan_en free and so covers the shift paths too.
proc use_mode {mode} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

proc report_modes {file {access w}} {
  foreach mode {flow func shift} {
    use_mode $mode
    report_timing_summary $file $mode $access
    set access a
  }
  use_mode flow
}

# The partition's registers lie behind its clock pin by the clock tree path
# of its timing view, a table over the slew at the pin.
proc view_latency {corner clock_pin slew} {
  set file [open $::part_lib($corner)]
  set text [read $file]
  close $file
  set start [string first "pin(\"$clock_pin\")" $text]
  set body  [string range $text $start [expr {$start + 20000}]]
  if {$start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $body -> template values]} {
    error "no max_clock_tree_path on $clock_pin in $::part_lib($corner)"
  }
  set values [split [string map {" " ""} $values] ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\s*\("([^"]+)"\)} $template]
  if {![regexp $pattern $text -> index]} {
    error "no template $template in $::part_lib($corner)"
  }
  set index [split [string map {" " ""} $index] ,]
  for {set at 1} {$at < [llength $index] - 1 && [lindex $index $at] < $slew} {incr at} {}
  set x0 [lindex $index [expr {$at - 1}]]
  set x1 [lindex $index $at]
  set y0 [lindex $values [expr {$at - 1}]]
  set y1 [lindex $values $at]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Late arrival of a clock's rising edge at a pin, at one corner
proc late_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin] in $corner"
  }
  return $late
}

# Late arrivals at the registers of one clock: the top's own, and the
# partitions' through the latency of their view
proc clock_arrivals {clock corner} {
  set top {}
  set part {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      set slew [get_property $pin slew_max_rise]
      lappend part [expr {[late_arrival $pin $clock $corner] + [view_latency $corner [get_name $pin] $slew]}]
      continue
    }
    lappend top [late_arrival $pin $clock $corner]
  }
  return [list $top $part]
}
