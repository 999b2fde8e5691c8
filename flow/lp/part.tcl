# ============================================================================
# part.tcl: one partition stage under the release 1.3 settings
# ============================================================================

# LP_SCRIPT names the stage script, such as flow/part/cts.tcl
if {![info exists ::env(LP_SCRIPT)] || ![file exists $::env(LP_SCRIPT)]} {
  error "part.tcl: LP_SCRIPT names no stage script"
}

# ----------------------------------------------------------------------------
# Settings and wire values
# ----------------------------------------------------------------------------

# The sign-off RC goes to the corners of the last read_libraries call, which
# every stage makes before it reads the constraints
set ::corners {}

proc lp_note_corners {command op} {
  set ::corners [lindex $command 1]
}

proc lp_after_source {command code result op} {
  set file [lindex $command end]
  if {$file eq "flow/common/platform.tcl"} {
    trace add execution read_libraries enter lp_note_corners
  } elseif {$file eq "flow/part/settings.tcl"} {
    uplevel #0 {source flow/lp/settings.tcl}
  } elseif {[file tail $file] eq "setRC.tcl"} {
    if {[llength $::corners] == 0} {
      error "part.tcl: wire values read before any corner was loaded"
    }
    uplevel #0 {use_signoff_rc $::corners}
    puts "lp: wire and via values of the sign-off RC at the corners $::corners"
  }
}
trace add execution source leave lp_after_source

# ----------------------------------------------------------------------------
# Setup margin
# ----------------------------------------------------------------------------

# The released stages repair setup without a margin. Every call that repairs
# setup gets the margin of flow/lp/settings.tcl unless it names its own.
rename repair_timing lp_repair_timing

proc repair_timing {args} {
  set hold_only [expr {"-hold" in $args && "-setup" ni $args}]
  if {!$hold_only && "-setup_margin" ni $args && "-recover_power" ni $args} {
    if {![info exists ::setup_margin]} {
      error "part.tcl: setup repair before flow/lp/settings.tcl was read"
    }
    lappend args -setup_margin $::setup_margin
  }
  puts "lp: repair_timing [join $args]"
  uplevel 1 [list lp_repair_timing {*}$args]
}

# ----------------------------------------------------------------------------
# Input database
# ----------------------------------------------------------------------------

# A released stage that follows a new lp stage reads that stage's database
# (LP_READ_DB) in place of the one that it names. A stage reads only one.
if {[info exists ::env(LP_READ_DB)] && $::env(LP_READ_DB) ne ""} {
  rename read_db lp_read_db

  proc read_db {args} {
    if {[info exists ::lp_db_read]} {
      error "part.tcl: a second read_db under LP_READ_DB"
    }
    set ::lp_db_read 1
    set from [lindex $args end]
    set to   $::env(LP_READ_DB)
    puts "lp: reading $to in place of $from"
    uplevel 1 [list lp_read_db {*}[lrange $args 0 end-1] $to]
  }
}

source $::env(LP_SCRIPT)
