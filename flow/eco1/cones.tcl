# ============================================================================
# cones.tcl: copy the changed registers' cones into the routed top
# ============================================================================

source flow/eco1/common.tcl

load_checkpoint eco_1_open
set block [ord::get_db_block]
set db    [ord::get_db]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Cone file
# ----------------------------------------------------------------------------

need_file $cone_file
set cells     {}
set inputs    {}
set registers {}
set in [open $cone_file]
foreach line [split [read $in] \n] {
  switch -- [lindex $line 0] {
    cell     { lappend cells [lrange $line 1 2] }
    input    { lappend inputs [lrange $line 1 3] }
    register { lappend registers [lrange $line 1 5] }
    ""       -
    "#"      {}
    default  { error "cannot read the cone file: $line" }
  }
}
close $in

# ----------------------------------------------------------------------------
# New register
# ----------------------------------------------------------------------------

set sibling_inst [inst_named $sibling]
set new_inst     NULL
set touched      {}

foreach register $registers {
  lassign $register name old master pin spec
  if {$old ne "-"} {
    continue
  }
  if {![info exists scan_flop($master)]} {
    error "no scan flip-flop for $master"
  }
  set new_inst [odb::dbInst_create $block [$db findMaster $scan_flop($master)] [string map {[ \\[ ] \\]} $new_register]]
  set output   [odb::dbNet_create $block $new_output]
  [$new_inst findITerm Q] connect $output
  foreach pin {RESET_B SCE} {
    set net [[$sibling_inst findITerm $pin] getNet]
    [$new_inst findITerm $pin] connect $net
    lappend touched $net
  }
  lappend touched $output
}
if {$new_inst eq "NULL"} {
  error "the cone file names no new register"
}

# The clock comes from the nearest leaf of the stage's own registers with a
# sink to spare
set sibling_at [centre $sibling_inst]
set leaf       NULL
set best       {}
foreach inst [$block getInsts] {
  if {![string match u_return.* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set sinks [expr {[llength [$net getITerms]] - 1}]
  if {$sinks >= $leaf_fanout} {
    continue
  }
  set at [centre $inst]
  set distance [expr {abs([lindex $at 0] - [lindex $sibling_at 0]) + abs([lindex $at 1] - [lindex $sibling_at 1])}]
  if {$best eq "" || $distance < $best} {
    set best $distance
    set leaf $net
  }
}
if {$leaf eq "NULL"} {
  error "no leaf of the ring clock beside the return stage has a sink to spare"
}
[$new_inst findITerm CLK] connect $leaf
lappend touched $leaf
puts "eco: $new_register on [$leaf getName], [expr {[llength [$leaf getITerms]] - 1}] sinks"

# ----------------------------------------------------------------------------
# Cone cells
# ----------------------------------------------------------------------------

set output_net [dict create]
foreach cell $cells {
  lassign $cell name master
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $master_object $name]
  foreach mterm [$master_object getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      set net [odb::dbNet_create $block ${name}_[$mterm getName]]
      [$inst findITerm [$mterm getName]] connect $net
      dict set output_net $name:[$mterm getName] $net
      lappend touched $net
    }
  }
}

proc spec_net {spec} {
  global block output_net new_output
  set fields [split $spec :]
  switch -- [lindex $fields 0] {
    cell {
      return [dict get $output_net [lindex $fields 1]:[lindex $fields 2]]
    }
    new {
      return [$block findNet $new_output]
    }
    old {
      set pin [lindex $fields end]
      set inst [inst_named [join [lrange $fields 1 end-1] :]]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on [$inst getName]/$pin"
      }
      return [$iterm getNet]
    }
    port {
      return [[$block findBTerm [lindex $fields 1]] getNet]
    }
    default {
      error "cone input $spec is not supported"
    }
  }
}

# The partitions' abstracts carry no antenna data, so each new gate that a
# partition drives gets a diode beside it, as in the released flow
set diode_master [$db findMaster sg13g2_antennanp]
set diodes {}
foreach input $inputs {
  lassign $input name pin spec
  set net [spec_net $spec]
  [[$block findInst $name] findITerm $pin] connect $net
  lappend touched $net
  if {[string match old:u_part* $spec]} {
    set diode [odb::dbInst_create $block $diode_master ${eco_prefix}diode_[llength $diodes]]
    [$diode findITerm A] connect $net
    lappend diodes $diode
  }
}

# ----------------------------------------------------------------------------
# Register inputs
# ----------------------------------------------------------------------------

set replaced {}
foreach register $registers {
  lassign $register name old master pin spec
  set net [spec_net $spec]
  if {$old eq "-"} {
    [$new_inst findITerm $pin] connect $net
  } else {
    set iterm [[inst_named $old] findITerm $pin]
    lappend replaced [$iterm getNet]
    attach $iterm $net
  }
  lappend touched $net
}

set out [open $build_dir/replaced_nets.txt w]
foreach net $replaced {
  puts $out [$net getName]
}
close $out

# ----------------------------------------------------------------------------
# Start places
# ----------------------------------------------------------------------------

# Each new cell starts at the middle of the placed cells on its nets, and
# the legalizer takes it to free sites nearby
set new_cells [concat [list $new_inst] [lmap cell $cells {$block findInst [lindex $cell 0]}] $diodes]
foreach round {1 2 3} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || [[$peer getMaster] isBlock] || [$peer getPlacementStatus] eq "NONE"} {
          continue
        }
        if {$round == 1 && $peer in $new_cells} {
          continue
        }
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {$xs eq ""} {
      lassign [$sibling_inst getLocation] x y
    } else {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

supply_rules
global_connect
write_touched cones $touched

global_route -end_incremental
save_checkpoint eco_2_cones
puts "eco: [llength $new_cells] cells added ([llength $diodes] diodes), [llength $replaced] register inputs replaced"
