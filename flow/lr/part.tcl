# ============================================================================
# part.tcl: one hist_part_lr stage under the release 2.0 settings
# ============================================================================

# LR_SCRIPT names the stage script, such as flow/part/cts.tcl
if {![info exists ::env(LR_SCRIPT)] || ![file exists $::env(LR_SCRIPT)]} {
  error "part.tcl: LR_SCRIPT names no stage script"
}

# ----------------------------------------------------------------------------
# SRAM, settings and wire values
# ----------------------------------------------------------------------------

# The sign-off RC goes to the corners of the last read_libraries call, which
# every stage makes before it reads the constraints
set ::corners {}

proc lr_note_corners {command op} {
  set ::corners [lindex $command 1]
}

# The platform names the 512x16, so the 1024x16 and its LEF replace it as
# soon as the platform is read, ahead of any view that a stage loads
proc lr_after_source {command code result op} {
  set file [lindex $command end]
  if {$file eq "flow/common/platform.tcl"} {
    set ::sram_cell RM_IHPSG13_2P_1024x16_c2_bm_bist
    set ::sram_lef  $::sram_dir/lef/$::sram_cell.lef
    trace add execution read_libraries enter lr_note_corners
  } elseif {$file eq "flow/part/settings.tcl"} {
    uplevel #0 {source flow/lr/settings.tcl}
  } elseif {[file tail $file] eq "setRC.tcl"} {
    if {[llength $::corners] == 0} {
      error "part.tcl: wire values read before any corner was loaded"
    }
    uplevel #0 {use_signoff_rc $::corners}
    puts "lr: wire and via values of the sign-off RC at the corners $::corners"
  }
}
trace add execution source leave lr_after_source

# ----------------------------------------------------------------------------
# Setup margin
# ----------------------------------------------------------------------------

# Every call that repairs setup gets the margin of flow/lr/settings.tcl
# unless it names its own
rename repair_timing lr_repair_timing

proc repair_timing {args} {
  set hold_only [expr {"-hold" in $args && "-setup" ni $args}]
  if {!$hold_only && "-setup_margin" ni $args && "-recover_power" ni $args} {
    if {![info exists ::setup_margin]} {
      error "part.tcl: setup repair before flow/lr/settings.tcl was read"
    }
    lappend args -setup_margin $::setup_margin
  }
  puts "lr: repair_timing [join $args]"
  uplevel 1 [list lr_repair_timing {*}$args]
}

# ----------------------------------------------------------------------------
# Input database
# ----------------------------------------------------------------------------

# A released stage that follows a new stage reads that stage's database
# (LR_READ_DB) in place of the one that it names. A stage reads only one.
if {[info exists ::env(LR_READ_DB)] && $::env(LR_READ_DB) ne ""} {
  rename read_db lr_read_db

  proc read_db {args} {
    if {[info exists ::lr_db_read]} {
      error "part.tcl: a second read_db under LR_READ_DB"
    }
    set ::lr_db_read 1
    set from [lindex $args end]
    set to   $::env(LR_READ_DB)
    puts "lr: reading $to in place of $from"
    uplevel 1 [list lr_read_db {*}[lrange $args 0 end-1] $to]
  }
}

# ----------------------------------------------------------------------------
# SRAM read class
# ----------------------------------------------------------------------------

# Paths from the SRAMs' read clock to the registers that take A_DOUT, on
# their own, and the stage's slack summary, at the end of every stage.
# LR_PARASITICS gives the wires that the stage is judged on: placement,
# global_routing, loaded (a SPEF that the stage read) or none (ideal), and
# skip leaves both reports out.
proc lr_scene {kind} {
  if {[llength $::corners] > 1} {
    return [list -scenes [expr {$kind eq "max" ? "slow" : "fast"}]]
  }
  return {}
}

proc lr_stage_reports {stage parasitics} {
  if {[ord::get_db_block] eq "NULL" || [llength [get_pins -quiet *.u_macro/A_CLK]] == 0} {
    puts "lr: no design loaded, no stage report"
    return
  }
  switch $parasitics {
    placement      {estimate_parasitics -placement}
    global_routing {estimate_parasitics -global_routing}
  }
  set reports [env_or BUILD_DIR build/hist_part_lr]/reports
  file mkdir $reports

  set clock_pins [get_pins *.u_macro/A_CLK]
  set read $reports/${stage}_sram_read.rpt
  set figures {}
  foreach kind {max min} {
    report_checks -from $clock_pins -path_delay $kind -group_path_count 64 -endpoint_path_count 1 \
      -format end -digits 3 {*}[lr_scene $kind] > $read.$kind
    set channel [open $read.$kind r]
    set slacks [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} [read $channel]]
    close $channel
    set slacks [lsort -real [lmap {all slack} $slacks {set slack}]]
    lappend figures [llength $slacks] [expr {[llength $slacks] ? [lindex $slacks 0] : "none"}]
  }
  lassign $figures setup_count worst_setup hold_count worst_hold

  set channel [open $read w]
  puts $channel "# SRAM read class of $stage: A_CLK of the four SRAMs to their read-data registers"
  puts $channel "# wires: $parasitics, corners: $::corners"
  puts $channel [format "sram read: %d endpoints, worst setup %s ns, worst hold %s ns" \
    $setup_count $worst_setup $worst_hold]
  set max_report [open $read.max r]
  puts -nonewline $channel [read $max_report]
  close $max_report
  close $channel
  file delete $read.max $read.min
  report_checks -from $clock_pins -path_delay max -group_path_count 1 \
    -fields {slew capacitance fanout} {*}[lr_scene max] >> $read
  puts [exec head -n 3 $read]

  set summary $reports/${stage}_timing.rpt
  tee -quiet -file $summary report_design_area
  tee -quiet -append -file $summary {report_worst_slack -max}
  tee -quiet -append -file $summary report_tns
  tee -quiet -append -file $summary {report_worst_slack -min}
  tee -quiet -append -file $summary {report_tns -min}
  puts [exec cat $summary]
}

source $::env(LR_SCRIPT)

set lr_parasitics [env_or LR_PARASITICS none]
if {$lr_parasitics ne "skip"} {
  lr_stage_reports [env_or LR_STAGE [file rootname [file tail $::env(LR_SCRIPT)]]] $lr_parasitics
}
