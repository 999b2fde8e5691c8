# ============================================================================
# flat_lr.tcl: flat timing or clock metrics with the 1024x16
# ============================================================================

# FLAT_SCRIPT names the released script, scripts/flat_timing.tcl or
# scripts/clock_metrics.tcl
if {![info exists ::env(FLAT_SCRIPT)] || ![file exists $::env(FLAT_SCRIPT)]} {
  puts "flat_lr: FLAT_SCRIPT names no script"
  exit 2
}

# The platform names the 512x16, so the 1024x16 replaces it as soon as the
# platform is read and before any Liberty file is loaded
proc lr_after_source {command code result op} {
  if {[lindex $command end] eq "flow/common/platform.tcl"} {
    set ::sram_cell RM_IHPSG13_2P_1024x16_c2_bm_bist
    set ::sram_lef  $::sram_dir/lef/$::sram_cell.lef
    puts "flat_lr: SRAM views of $::sram_cell"
  }
}
trace add execution source leave lr_after_source

source $::env(FLAT_SCRIPT)
