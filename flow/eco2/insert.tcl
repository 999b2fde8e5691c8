# ============================================================================
# insert.tcl: gate the term's net beside its loads
# ============================================================================

source flow/eco2/common.tcl

load_checkpoint eco_1_open
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Gate file
# ----------------------------------------------------------------------------

need_file $gate_file
set gate_input ""
set options    [dict create]
set term_loads {}
set in [open $gate_file]
foreach line [split [read $in] \n] {
  switch -- [lindex $line 0] {
    gate_input { lassign [lrange $line 1 2] gate_input gate_register }
    net        { dict lappend options [lindex $line 1] [lindex $line 2] }
    load       { lappend term_loads [lrange $line 1 3] }
    ""         -
    "#"        {}
    default    { error "cannot read the gate file: $line" }
  }
}
close $in
if {$gate_input eq "" || [dict size $options] == 0} {
  error "the gate file names no gate input or term net"
}

# ----------------------------------------------------------------------------
# Where to gate
# ----------------------------------------------------------------------------

# The term can be gated where its own logic drives it (root) or where it
# leaves its buffers for the loads (loads). The gate goes at the end that
# lies nearer the register that gates it, so that neither that register's
# output nor the term's buffers take a long new wire.
proc middle {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

lassign [[inst_named $gate_register] getLocation] register_x register_y
set report [open $build_dir/reports/insert.rpt w]
set best ""
dict for {option nets} $options {
  set cost 0
  foreach name $nets {
    set site {}
    if {$option eq "root"} {
      foreach iterm [[net_named $name] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend site [$iterm getInst]
        }
      }
    } else {
      foreach load $term_loads {
        if {[lindex $load 0] eq $name} {
          lappend site [inst_named [lindex $load 1]]
        }
      }
    }
    lassign [middle $site] x y
    set cost [expr {max($cost, abs($x - $register_x) + abs($y - $register_y))}]
  }
  puts $report [format "%-6s %-24s %10.2f um from %s" $option $nets [to_um $cost] $gate_register]
  if {$best eq "" || $cost < $best_cost} {
    set best      $option
    set best_cost $cost
  }
}
set term_nets [dict get $options $best]
puts $report "gated at the term's $best"

# ----------------------------------------------------------------------------
# One gate for each net that carries the term to its loads
# ----------------------------------------------------------------------------

set gate_master_object [$db findMaster $gate_master]
set input_net [net_named $gate_input]
if {$input_net eq "NULL"} {
  error "no net $gate_input"
}

set touched [list $input_net]
set new_cells {}
set neighbours [dict create]
foreach term_name $term_nets {
  set term_net [net_named $term_name]
  if {$term_net eq "NULL"} {
    error "no net $term_name"
  }
  set index [llength $new_cells]
  set gate  [odb::dbInst_create $block $gate_master_object ${eco_prefix}commit_allow_$index]
  set output [odb::dbNet_create $block ${eco_prefix}commit_allow_net_$index]
  [$gate findITerm Y] connect $output
  [$gate findITerm $gate_term_pin] connect $term_net
  [$gate findITerm $gate_input_pin] connect $input_net

  set peers [list [inst_named $gate_register]]
  foreach iterm [$term_net getITerms] {
    if {$best eq "root" && [$iterm isOutputSignal]} {
      lappend peers [$iterm getInst]
    }
  }
  set moved 0
  foreach load $term_loads {
    lassign $load net_name inst_name pin
    if {$net_name ne $term_name} {
      continue
    }
    set iterm [[inst_named $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne $term_net} {
      error "$inst_name/$pin is not on $term_name"
    }
    attach $iterm $output
    if {$best eq "loads"} {
      lappend peers [$iterm getInst]
    }
    incr moved
  }
  if {$moved == 0} {
    error "no load of $term_name was moved"
  }
  lappend touched $term_net $output
  lappend new_cells $gate
  dict set neighbours $gate $peers
  puts "eco: [$gate getName] gates $term_name with $gate_input for $moved loads"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each gate starts at the middle of the register that gates it and the
# cells at the chosen end of the term, and is legalized into free sites
# nearby with every other cell locked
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
  puts $report [format "%-24s %-16s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] [to_um $x] [to_um $y]]
}
close $report
write_touched insert $touched

global_route -end_incremental
save_checkpoint eco_2_insert
