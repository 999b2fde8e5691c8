# ============================================================================
# top.tcl: one top stage of the long-range release
# ============================================================================

if {![info exists ::env(LR_SCRIPT)] || ![file exists $::env(LR_SCRIPT)]} {
  error "top.tcl: LR_SCRIPT names no stage script"
}

# Released stages read and write fixed checkpoint names. LR_CHECKPOINTS
# ("released=own ...") renames some of them, so that a new stage can stand
# between two released ones.
set checkpoint_names {}
if {[info exists ::env(LR_CHECKPOINTS)]} {
  foreach pair $::env(LR_CHECKPOINTS) {
    lassign [split $pair =] released own
    dict set checkpoint_names $released $own
  }
}

proc own_checkpoint {name} {
  if {[dict exists $::checkpoint_names $name]} {
    return [dict get $::checkpoint_names $name]
  }
  return $name
}

# Settings once the released ones are read, the sign-off RC wherever the
# platform's nominal values are read, and the renamed checkpoints
proc lr_after_source {command code result op} {
  set file [lindex $command end]
  if {$file eq "flow/top/settings.tcl"} {
    uplevel #0 {source flow/lr/top_settings.tcl}
  } elseif {[file tail $file] eq "setRC.tcl"} {
    uplevel #0 {use_signoff_rc $::corners}
    puts "lr: wire and via values of the sign-off's RC at the corners $::corners"
  } elseif {$file eq "flow/top/common.tcl" && [info procs released_load_checkpoint] eq ""} {
    rename ::load_checkpoint ::released_load_checkpoint
    rename ::save_checkpoint ::released_save_checkpoint
    proc ::load_checkpoint {name} {
      released_load_checkpoint [own_checkpoint $name]
    }
    proc ::save_checkpoint {name args} {
      released_save_checkpoint [own_checkpoint $name] {*}$args
    }
  }
}
trace add execution source leave lr_after_source

# Every hold repair keeps at least hold_margin_min, over the released
# stages' 0.05 ns
rename repair_timing released_repair_timing
proc repair_timing {args} {
  set at [lsearch -exact $args -hold_margin]
  if {$at >= 0 && [info exists ::hold_margin_min]} {
    lset args $at+1 [expr {max([lindex $args $at+1], $::hold_margin_min)}]
  }
  uplevel 1 [list released_repair_timing {*}$args]
}

# The released stage builds the ring clock's tree with no bound on skew,
# which the tree builder then spends on timing: the ring tree over the top
# node's 921 registers came out with 0.5 ns of skew. A call that builds
# the ring tree gets the bound ring_max_skew (flow/lr/top_settings.tcl).
rename clock_tree_synthesis released_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  set at [lsearch -exact $args -clk_nets]
  if {$at >= 0 && [info exists ::ring_max_skew] && [lsearch -exact $args -max_skew] < 0} {
    set ring [[[ord::get_db_block] findBTerm ring_clk] getNet]
    if {[$ring getName] in [lindex $args $at+1]} {
      lappend args -max_skew $::ring_max_skew
      puts "lr: clock trees on [lindex $args $at+1] bounded to a skew of $::ring_max_skew ns"
    }
  }
  uplevel 1 [list released_clock_tree_synthesis {*}$args]
}

# A ring clock hold uncertainty over the constraints' can be set for the
# flow alone (ring_hold_uncertainty), so that repair pads the ring clock's
# paths, which have 50 ns for setup, and leaves the core clock's as they
# are.
rename read_sdc released_read_sdc
proc read_sdc {args} {
  uplevel 1 [list released_read_sdc {*}$args]
  if {[info exists ::ring_hold_uncertainty]} {
    set_clock_uncertainty -hold $::ring_hold_uncertainty [get_clocks ring_clk]
  }
}

source $::env(LR_SCRIPT)
