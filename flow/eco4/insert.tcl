# ============================================================================
# insert.tcl: ECO 4's moved pins and new gate on a routed top
# ============================================================================

source flow/eco4/common.tcl

load_checkpoint eco_1_open
set block [ord::get_db_block]
set db    [ord::get_db]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Lines of scripts/eco4_plan.py: "move INST PIN FROM TO", with TO a net or
# @k, the output of the plan's k-th gate, and "gate KIND PIN=NET ..."
need_file $plan_file
set moves {}
set gates {}
set in [open $plan_file]
foreach line [split [read $in] \n] {
  switch -- [lindex $line 0] {
    register { set register_name [lindex $line 1] }
    move     { lappend moves [lrange $line 1 4] }
    gate     { lappend gates [lrange $line 1 end] }
    tap      {}
    ""       {}
    default  { if {[string index $line 0] ne "#"} { error "cannot read the plan: $line" } }
  }
}
close $in
if {[llength $moves] == 0 || [llength $gates] == 0} {
  error "the plan names no move or no gate"
}

array set masters {mux2 sg13g2_mux2_1 and2 sg13g2_and2_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1}

proc planned {name} {
  if {[string index $name 0] eq "@"} {
    return [lindex $::outputs [string range $name 1 end]]
  }
  set net [net_named $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# ----------------------------------------------------------------------------
# New gates
# ----------------------------------------------------------------------------

set report  [open $build_dir/reports/insert.rpt w]
set touched {}
set outputs {}
set new_cells {}
foreach gate $gates {
  set kind [lindex $gate 0]
  if {![info exists masters($kind)]} {
    error "no cell for $kind"
  }
  set index [llength $new_cells]
  set inst [odb::dbInst_create $block [$db findMaster $masters($kind)] ${eco_prefix}$index]
  set net  [odb::dbNet_create $block ${eco_prefix}net_$index]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lappend new_cells $inst
  lappend outputs $net
  lappend touched $net
}
foreach gate $gates inst $new_cells {
  set peers {}
  foreach pin_net [lrange $gate 1 end] {
    lassign [split $pin_net =] pin name
    set net [planned $name]
    [$inst findITerm $pin] connect $net
    lappend touched $net
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst && [$iterm isOutputSignal]} {
        lappend peers [$iterm getInst]
      }
    }
  }
  dict set neighbours $inst $peers
  puts $report "gate [$inst getName] [[$inst getMaster] getName]: [join [lrange $gate 1 end] { }]"
}

# ----------------------------------------------------------------------------
# Moved pins
# ----------------------------------------------------------------------------

foreach move $moves {
  lassign $move inst_name pin from to
  set iterm [[inst_named $inst_name] findITerm $pin]
  set from_net [net_named $from]
  if {$iterm eq "NULL" || [$iterm getNet] ne $from_net} {
    error "$inst_name/$pin is not on $from"
  }
  set to_net [planned $to]
  attach $iterm $to_net
  lappend touched $from_net $to_net
  puts $report "move $inst_name/$pin from $from to [$to_net getName]"
  foreach inst $new_cells net $outputs {
    if {$net eq $to_net} {
      dict lappend neighbours $inst [inst_named $inst_name]
    }
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each gate starts at the middle of its drivers and loads and is legalized
# into free sites nearby, with every other cell locked
foreach inst $new_cells {
  set xs {}
  set ys {}
  foreach peer [dict get $neighbours $inst] {
    lassign [$peer getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
}

supply_rules
global_connect

set locked [lock_start_cells $new_cells]
detailed_placement -max_displacement $eco_displacement
unlock_cells $locked
check_placement -verbose

puts $report [format "%-24s %-16s %10s %10s" cell master "x um" "y um"]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $report [format "%-24s %-16s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
close $report
write_touched insert $touched

global_route -end_incremental
save_checkpoint eco_2_insert
