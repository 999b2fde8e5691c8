# ============================================================================
# top.tcl: one of the released top's stages with the grade's settings
# ============================================================================
#
# The grade runs the released stage scripts unchanged, so that releases 1.0
# and 1.1 rebuild as they were, and lays its own settings over theirs: once
# the released settings are read, flow/grade/settings.tcl is read after
# them, and every time a stage reads the platform's nominal wire values,
# the sign-off's values of each corner replace them.
#
#   GRADE_SCRIPT  the released stage script, such as flow/top/cts.tcl

if {![info exists ::env(GRADE_SCRIPT)] || ![file exists $::env(GRADE_SCRIPT)]} {
  error "top.tcl: GRADE_SCRIPT names no stage script"
}

proc grade_after_source {command code result op} {
  set file [lindex $command end]
  if {$file eq "flow/top/settings.tcl"} {
    uplevel #0 {source flow/grade/settings.tcl}
  } elseif {[file tail $file] eq "setRC.tcl"} {
    uplevel #0 {use_signoff_rc $::corners}
    puts "grade: wire and via values of the sign-off's RC at the corners $::corners"
  }
}
trace add execution source leave grade_after_source

source $::env(GRADE_SCRIPT)
