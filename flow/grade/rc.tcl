# ============================================================================
# rc.tcl: the sign-off's parasitics at each corner, for the 125 MHz grade
# ============================================================================
#
# Sign-off extracts once with the kit's extraction rules and the technology
# LEF's ohms a cut, and times the slow corner with 1.12 times that
# capacitance and the fast corner with 0.88 times it; resistance is not
# scaled. The released flow estimated and extracted at nominal RC with a
# tenth of the cut resistance, and so read the top about 0.5 ns better than
# sign-off. Every timing of the grade uses these procs instead.
#
# Needs platform_dir and tech_lef, which both the top's settings and
# flow/common/platform.tcl set.

source flow/common/extract.tcl

# Nominal wire values per unit length, as the platform's RC script states
# them, read from that script at run time: layer -> {resistance capacitance},
# and signal and clock -> {resistance capacitance}
proc nominal_wire_rc {} {
  set in [open $::platform_dir/setRC.tcl r]
  set text [read $in]
  close $in
  set layers {}
  set wires {}
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    set command [lindex $words 0]
    if {$command ni {set_layer_rc set_wire_rc}} {
      continue
    }
    set options {}
    set kind ""
    for {set at 1} {$at < [llength $words]} {incr at} {
      set word [lindex $words $at]
      if {$word in {-signal -clock}} {
        set kind [string range $word 1 end]
      } elseif {[string index $word 0] eq "-"} {
        dict set options $word [lindex $words [incr at]]
      }
    }
    if {$command eq "set_layer_rc" && [dict exists $options -layer]} {
      dict set layers [dict get $options -layer] \
        [list [dict get $options -resistance] [dict get $options -capacitance]]
    } elseif {$command eq "set_wire_rc" && $kind ne ""} {
      dict set wires $kind [list [dict get $options -resistance] [dict get $options -capacitance]]
    }
  }
  if {[dict size $layers] == 0 || ![dict exists $wires signal] || ![dict exists $wires clock]} {
    error "rc.tcl: no layer or wire values in $::platform_dir/setRC.tcl"
  }
  return [list $layers $wires]
}

# Ohms a cut of each via layer in the technology LEF
proc lef_cut_ohms {} {
  set in [open $::tech_lef r]
  set layer ""
  set cut 0
  set ohms {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set ohms $layer $value
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $in
  if {[dict size $ohms] == 0} {
    error "rc.tcl: no cut resistance in $::tech_lef"
  }
  return $ohms
}

# Estimates for placement, the clock tree and global route at the
# sign-off's RC of each corner. The session's resistance unit is the
# kilo-ohm, so a cut of 20 ohms is 0.020.
proc use_signoff_rc {corners} {
  lassign [nominal_wire_rc] layers wires
  set cuts [lef_cut_ohms]
  foreach corner $corners {
    set scale [dict get $::rc_spread $corner]
    set at [list -corner $corner]
    if {[llength $corners] == 1} {
      set at {}
    }
    dict for {layer rc} $layers {
      lassign $rc r c
      set_layer_rc {*}$at -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
    }
    foreach kind {signal clock} {
      lassign [dict get $wires $kind] r c
      set_wire_rc {*}$at -$kind -resistance $r -capacitance [expr {$c * $scale}]
    }
    dict for {via ohms} $cuts {
      if {[[ord::get_db_tech] findLayer $via] ne "NULL" && $via ne "Cont"} {
        set_layer_rc {*}$at -via $via -resistance [expr {$ohms / 1000.0}]
      }
    }
  }
}

# Extraction as sign-off runs it, then one SPEF a corner with its
# capacitance scaled. Writes STEM_nominal.spef and STEM_CORNER.spef.
proc extract_signoff_spefs {stem corners} {
  restore_cut_resistances
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef ${stem}_nominal.spef
  foreach corner $corners {
    write_corner_spef ${stem}_nominal.spef $corner ${stem}_$corner.spef
  }
}

# Annotates each loaded corner with its SPEF. Called again after every
# read_sdc, since the timer keeps the wires that it reduced before set_load.
proc read_signoff_spefs {stem corners} {
  if {[llength $corners] == 1} {
    read_spef ${stem}_[lindex $corners 0].spef
    return
  }
  foreach corner $corners {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
