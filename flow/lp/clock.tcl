# ============================================================================
# clock.tcl: core_clk insertion and skew of a routed partition
# ============================================================================

source flow/common/platform.tcl
source flow/lp/settings.tcl

set corner [env_or CORNER slow]
set label  [env_or CLOCK_LABEL layout]
foreach name {CLOCK_DEF CLOCK_SPEF CLOCK_SDC} {
  if {[env_or $name ""] eq "" || ![file exists $::env($name)]} {
    error "clock.tcl: $name names no file"
  }
}

read_libraries [list $corner]
read_physical
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# Nominal arrivals, as the block's clock check reads them. The derates of
# the constraints would add the spread of early and late cells to the skew.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "clock.tcl: no core_clk arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Flops, latches and SRAM clock pins, without the clock gates
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[llength [get_pins -quiet [get_full_name $cell]/GCLK]] > 0} continue
  dict set arrivals [get_full_name $pin] [late_arrival $pin]
}

# Registers below a gate, through buffers, inverters and further gates.
# Returns the sink pins and the count of buffers and gates passed.
proc subtree {inst} {
  set sinks {}
  set buffers 0
  set gates 0
  set frontier [list [[$inst findITerm GCLK] getNet]]
  set seen {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set master [$cell getMaster]
      if {[is_clock_gate $cell]} {
        incr gates
        lappend frontier [[$cell findITerm GCLK] getNet]
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend sinks "[$cell getName]/[[$iterm getMTerm] getName]"
      } elseif {[$cell getFirstOutput] ne "NULL"} {
        incr buffers
        lappend frontier [[$cell getFirstOutput] getNet]
      }
    }
  }
  return [list $sinks $buffers $gates]
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [list [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

if {[dict size $arrivals] == 0} {
  error "clock.tcl: no register on core_clk"
}
lassign [spread [dict values $arrivals]] count early late
puts [format "clock: %-8s %-4s all        %5d sinks   insertion %6.3f to %6.3f ns   skew %6.3f ns" \
  $label $corner $count $early $late [expr {$late - $early}]]

set roots {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $root_gate_pattern [$inst getName]] && [[$inst getMaster] getName] eq $root_gate_cell} {
    lappend roots $inst
  }
}
set gated {}
foreach root $roots {
  set values {}
  lassign [subtree $root] sinks buffers gates
  foreach name $sinks {
    set clean [string map {\\ ""} $name]
    if {![dict exists $arrivals $clean]} {
      error "clock.tcl: $clean below [$root getName] is no core_clk sink"
    }
    lappend values [dict get $arrivals $clean]
    dict set gated $clean 1
  }
  set root_name [string map {\\ ""} [$root getName]]
  lassign [$root getLocation] root_x root_y
  set at [late_arrival [get_pins $root_name/CLK]]
  lassign [spread $values] count early late
  puts [format "clock: %-8s %-4s %-10s %5d sinks   insertion %6.3f to %6.3f ns   skew %6.3f ns   gate CLK %6.3f ns   %d buffers, %d gates below, gate at %.2f %.2f um" \
    $label $corner [lindex [split $root_name .] 0] $count $early $late \
    [expr {$late - $early}] $at $buffers $gates [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]
}
if {[llength $roots] > 0} {
  set values {}
  dict for {name arrival} $arrivals {
    if {![dict exists $gated $name]} {
      lappend values $arrival
    }
  }
  lassign [spread $values] count early late
  puts [format "clock: %-8s %-4s %-10s %5d sinks   insertion %6.3f to %6.3f ns   skew %6.3f ns" \
    $label $corner ungated $count $early $late [expr {$late - $early}]]
}
