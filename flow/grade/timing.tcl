# ============================================================================
# timing.tcl: one mode at one corner of a routed layout, as sign-off times it
# ============================================================================
#
# Runs in OpenROAD on the routed DEF and the SPEF of extract.tcl, one mode
# and corner a session, since with several corners loaded the timer mixes
# their clock arrivals (runs/correlation.rst).
#
#   TIMING_DEF     routed DEF
#   TIMING_LEFS    further LEF files
#   TIMING_LIBS    further Liberty files, CORNER standing for the corner
#   TIMING_SPEF    stem of the SPEF files of extract.tcl
#   TIMING_SDC     constraints
#   TIMING_MODE    mode of the constraints
#   CORNER         slow, typ or fast
#   TIMING_OUT     stem of the reports

source flow/common/platform.tcl

set mode   [env_or TIMING_MODE func]
set corner [env_or CORNER slow]
set stem   [env_or TIMING_OUT ""]
foreach name {TIMING_DEF TIMING_SPEF TIMING_SDC TIMING_OUT} {
  if {[env_or $name ""] eq ""} {
    error "timing.tcl: $name is not set"
  }
}
file mkdir [file dirname $stem]

read_libraries [list $corner] [env_or TIMING_LIBS ""]
read_physical [env_or TIMING_LEFS ""]
read_def $::env(TIMING_DEF)

# The SPEF goes in ahead of the constraints, because the port delays take
# the mean clock arrival from the annotated tree, and again after them,
# since the timer keeps the wires that it reduced before set_load
set spef $::env(TIMING_SPEF)_$corner.spef
read_spef $spef
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set summary [open $stem.rpt w]
puts $summary [format "%-5s %-5s %10.4f %10.4f" $mode $corner [worst_slack -max] [worst_slack -min]]
close $summary
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -format full_clock \
  > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -format full_clock \
  > ${stem}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stem}_drv.rpt
