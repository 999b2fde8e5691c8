# ============================================================================
# synth_lr.tcl: synthesis of one level with another SRAM
# ============================================================================

# The released script names the 512x16 in one line. That line is replaced
# by the SRAM of LR_SRAM and the rest is run as released, so that the
# script itself stays unchanged.
if {![info exists ::env(LR_SRAM)] || $::env(LR_SRAM) eq ""} {
    error "synth_lr.tcl: LR_SRAM names no SRAM"
}

set released [file join [file dirname [info script]] synth.tcl]
set stream [open $released r]
set text [read $stream]
close $stream

set line "set sram RM_IHPSG13_2P_512x16_c2_bm_bist"
if {[llength [regexp -all -inline -line "^$line\$" $text]] != 1} {
    error "synth_lr.tcl: $released names its SRAM in no line or in several"
}
set text [regsub -line "^$line\$" $text "set sram $::env(LR_SRAM)"]
puts "synth_lr.tcl: SRAM $::env(LR_SRAM) in place of the 512x16"

eval $text
