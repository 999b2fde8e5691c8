# ============================================================================
# edit.tcl: ECO 4's spare gates and moved pins on release 2.1's top
# ============================================================================
#
# One spare group's gates, and the plan's "gate2" gates from a second
# group, take the plan of scripts/eco4_plan.py. No cell is created,
# removed, moved or resized. Every net of the change loses its wiring:
# those that lose or gain pins, the tie nets of the gates taken and the new
# nets. flow/eco4/route.tcl then routes them on Metal1 to Metal5. The
# report lines that flow/eco3/final.tcl and image.tcl read ("spare taken:",
# "route_nets") are written as ECO 3's round writes them.
#
# Environment: ECO_DB, ECO_PLAN, ECO_GROUP, ECO_GROUP2, ECO_SDC, ECO_SPEF_SLOW,
# ECO_SPEF_FAST, ECO_LIBS_SLOW, ECO_LIBS_FAST, ECO_SPARE_PREFIX, ECO_OUT
# (stem of the .odb, .def and report), ECO_PREFIX (name prefix of new nets).

foreach name {ECO_DB ECO_PLAN ECO_GROUP ECO_SDC ECO_SPEF_SLOW ECO_SPEF_FAST ECO_LIBS_SLOW ECO_LIBS_FAST ECO_SPARE_PREFIX
              ECO_OUT ECO_PREFIX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "edit.tcl: $name is not set"
  }
}
foreach file [concat $::env(ECO_DB) $::env(ECO_PLAN) $::env(ECO_SDC) $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST) \
                $::env(ECO_LIBS_SLOW) $::env(ECO_LIBS_FAST)] {
  if {![file exists $file]} {
    error "edit.tcl: $file is missing"
  }
}

set group  $::env(ECO_GROUP)
set group2 [expr {[info exists ::env(ECO_GROUP2)] ? $::env(ECO_GROUP2) : ""}]
set prefix $::env(ECO_PREFIX)
set report [open $::env(ECO_OUT).rpt w]

proc note {text} {
  puts $::report $text
  puts "eco4: $text"
}

# ----------------------------------------------------------------------------
# Released database, timed with the released parasitics
# ----------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(ECO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_DB)

# As the released timing reads them: the parasitics ahead of the
# constraints of the functional mode and again after them
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

set moves  {}
set taps   {}
set gates  {}
set groups {}
set groups2 {}
set in [open $::env(ECO_PLAN)]
foreach line [split [read $in] \n] {
  switch -- [lindex $line 0] {
    register { set register_name [lindex $line 1] }
    move     { lappend moves [lrange $line 1 4] }
    tap      { lappend taps [lindex $line 1] }
    gate     { lappend gates [concat 0 [lrange $line 1 end]] }
    gate2    { lappend gates [concat 1 [lrange $line 1 end]] }
    group    { lappend groups [lindex $line 1] }
    group2   { lappend groups2 [lindex $line 1] }
    ""       {}
    default  { if {[string index $line 0] ne "#"} { error "edit.tcl: cannot read the plan: $line" } }
  }
}
close $in
if {[llength $moves] == 0 || [llength $gates] == 0} {
  error "edit.tcl: the plan names no move or no gate"
}
if {$group ni $groups} {
  error "edit.tcl: $group is not a group of the plan"
}
if {[lsearch -index 0 $gates 1] >= 0 && ($group2 ni $groups2 || $group2 eq $group)} {
  error "edit.tcl: the plan needs a second group, and '$group2' is none of its own"
}

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "edit.tcl: no net $name"
  }
  return $net
}

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "edit.tcl: no instance $name"
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Query before any edit
# ----------------------------------------------------------------------------

# Layers of a net's wiring, vias by their cut layer
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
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
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set high_layers {TopMetal1 TopMetal2 TopVia1 TopVia2}
note "level [$block getName], group $group, second group $group2, plan $::env(ECO_PLAN)"
set lost_names [lsort -unique [lmap move $moves {lindex $move 2}]]
foreach name [concat $lost_names $taps] {
  set layers [wire_layers [net_named $name]]
  set high [lmap layer $layers {expr {$layer in $high_layers ? $layer : [continue]}}]
  if {[llength $high] > 0} {
    error "edit.tcl: $name has wiring on $high, which the round cannot route again; it stops"
  }
  note "query: $name has wiring on [join $layers { }]"
}

# Spare gates of both groups, by slot and kind
array set masters {inv sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 mux2 sg13g2_mux2_1}
set spare_of {}
foreach inst [$block getInsts] {
  foreach slot {0 1} name [list $group $group2] {
    if {$name eq "" || [string first "${name}_" [$inst getName]] != 0} continue
    foreach kind [array names masters] {
      if {[[$inst getMaster] getName] eq $masters($kind) && ![dict exists $spare_of $slot,$kind]} {
        dict set spare_of $slot,$kind $inst
      }
    }
  }
}

# A spare is unused: every input on a spare tie net, the output on none
proc unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL" || [string first $::env(ECO_SPARE_PREFIX) [$net getName]] != 0} {
      return 0
    }
  }
  return 1
}

set taken {}
foreach gate $gates {
  lassign $gate slot kind
  if {![dict exists $spare_of $slot,$kind]} {
    error "edit.tcl: [lindex [list $group $group2] $slot] has no $kind"
  }
  set inst [dict get $spare_of $slot,$kind]
  if {[lsearch -exact $taken $inst] >= 0} {
    error "edit.tcl: the plan takes $kind of $group twice"
  }
  if {![unused $inst]} {
    error "edit.tcl: [$inst getName] is already in use"
  }
  lappend taken $inst
}

# ----------------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------------

set register [inst_named $register_name]
proc worst {corner min_max} {
  with_output_to_variable text { report_checks -path_delay $min_max -corner $corner -digits 4 }
  if {![regexp {(-?[0-9]+\.[0-9]+)\s+slack} $text -> slack]} {
    error "edit.tcl: cannot read the worst slack at $corner $min_max"
  }
  return $slack
}
foreach corner {slow fast} {
  note "before: $corner setup [worst $corner max] ns, hold [worst $corner min] ns"
}
set path_report $::env(ECO_OUT)_paths_before.rpt
report_checks -path_delay max -corner slow -to [get_pins [$register getName]/D] -format full_clock_expanded \
  > $path_report
report_checks -path_delay min -corner fast -to [get_pins [$register getName]/D] -format full_clock_expanded \
  >> $path_report

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# dont_touch comes off exactly the gates taken and their tie nets
set ties {}
foreach inst $taken {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string first $::env(ECO_SPARE_PREFIX) [$net getName]] == 0 && $net ni $ties} {
      lappend ties $net
      $net setDoNotTouch 0
    }
  }
}
note "dont_touch cleared: [join [lmap inst $taken {$inst getName}] { }] and tie nets [join [lmap net $ties {$net getName}] { }]"

# One new net for each gate's output
set outputs {}
foreach gate $gates {
  set net [odb::dbNet_create $block "${prefix}[llength $outputs]"]
  if {$net eq "NULL"} {
    error "edit.tcl: cannot create ${prefix}[llength $outputs]"
  }
  lappend outputs $net
}

proc planned {name} {
  if {[string index $name 0] eq "@"} {
    return [lindex $::outputs [string range $name 1 end]]
  }
  return [net_named $name]
}

foreach gate $gates inst $taken output $outputs {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
      continue
    }
    $iterm disconnect
  }
  foreach pin_net [lrange $gate 2 end] {
    lassign [split $pin_net =] pin name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "edit.tcl: [$inst getName] has no pin $pin"
    }
    $iterm connect [planned $name]
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
      error "edit.tcl: [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
  note "spare taken: [$inst getName] ([[$inst getMaster] getName]) drives [$output getName] from\
    [join [lrange $gate 2 end] { }]"
}

foreach move $moves {
  lassign $move inst_name pin from to
  set iterm [[inst_named $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] ne [net_named $from]} {
    error "edit.tcl: $inst_name/$pin is not on $from"
  }
  $iterm disconnect
  $iterm connect [planned $to]
  note "move: $inst_name/$pin from $from to [[planned $to] getName]"
}

# The tie nets keep dont_touch while they still tie a spare
foreach net $ties {
  set left [llength [$net getITerms]]
  if {$left > 1} {
    $net setDoNotTouch 1
  }
  note "tie net [$net getName]: [expr {$left - 1}] spare inputs left[expr {$left > 1 ? ", dont_touch set again" : ""}]"
}

# Every net of the change: its wiring goes, and the router builds it again
set rerouted [lmap name [concat $lost_names $taps] {net_named $name}]
foreach net $ties {
  lappend rerouted $net
}
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "rerouted: [join [lmap net $rerouted {$net getName}] { }]"
note "new: [join [lmap net $outputs {$net getName}] { }]"
set route_nets [concat [lmap net $rerouted {$net getName}] [lmap net $outputs {$net getName}]]
note "route_nets [join [lsort -unique $route_nets] { }]"

write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
close $report
