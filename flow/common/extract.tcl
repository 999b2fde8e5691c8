# ============================================================================
# extract.tcl: parasitic extraction at the kit's corners
# ============================================================================

set rcx_rules $platform_dir/rcx_patterns.rules

# The rules hold no via resistance, and the platform's setRC.tcl, which
# read_constraints sources, sets a tenth of the kit's. Extraction takes the
# ohms a cut that the technology LEF states, as sign-off does.
proc restore_cut_resistances {} {
  set tech [ord::get_db_tech]
  set channel [open $::tech_lef r]
  set layer ""
  set cut 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $channel
}

# Sign-off scales the nominal rules' capacitance by the kit's spread
set rc_spread {slow 1.12 typ 1.0 fast 0.88}

proc write_corner_spef {nominal corner spef} {
  set in [open $nominal r]
  set text [read $in]
  close $in
  set scale [dict get $::rc_spread $corner]
  regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text
  set out [open $spef w]
  puts -nonewline $out $text
  close $out
}
