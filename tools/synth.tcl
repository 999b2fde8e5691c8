# ============================================================================
# synth.tcl: gatesyn synthesis of one level at the slow corner
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

set top       ""
set out       ""
set sdc       ""
set threads   1
set boxes     {}
set async     {}
set kept      {}
set overrides {}
set sources   {}

while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -top      { set argv [lassign $argv top] }
        -out      { set argv [lassign $argv out] }
        -sdc      { set argv [lassign $argv sdc] }
        -threads  { set argv [lassign $argv threads] }
        -blackbox { set argv [lassign $argv value]; lappend boxes $value }
        -async    { set argv [lassign $argv value]; lappend async $value }
        -keep     { set argv [lassign $argv value]; lappend kept $value }
        -G        { set argv [lassign $argv value]; lappend overrides $value }
        default   { lappend sources $word }
    }
}
foreach {name value} [list top $top out $out sdc $sdc] {
    if {$value eq ""} { error "synth.tcl: -$name is required" }
}
if {![llength $sources]} { error "synth.tcl: no source files" }

file mkdir $out
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

set kit  $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_512x16_c2_bm_bist

# The standard cells come first because the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef       $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef       $kit/sg13g2_sram/lef/$sram.lef

# Delay cells are left to hold repair, scan flip-flops and lockup latches to
# scan insertion. sg13g2_slgcp_1 stays free, because the library already bars
# it and only a cell barred here is refused as a clock gate.
set_dont_use {
    sg13g2_dlygate4sd*
    sg13g2_sdf*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their RTL names and stored polarity, so that equivalence and
# the sign-off RTL check can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells sg13g2_slgcp_1

if {[llength $kept]} {
    set_keep_hierarchy -in_place {*}$kept
}

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

set reader [list read_rtl -top $top]
foreach box $boxes {
    lappend reader -blackbox $box
}
foreach override $overrides {
    lappend reader -parameter $override
}
{*}$reader {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# gatesyn wants a path from an input that only set_max_delay bounds to end
# within about 0.2 ns, and then reports the clock as missed. The top's reset
# inputs are such paths and their trees are built in layout, so synthesis
# cuts them.
if {[llength $async]} {
    set_false_path -from [get_ports $async]
}

# Register paths are built 5% beyond the late derate, as a margin for what
# layout loses on the deep datapaths
set_layout_estimate -figures {derate 0.05}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out/hints
write_hints $out/hints

write_netlist -flat -paths $out/$top.mapped.v
write_register_record -flat $out/registers.tsv

# ----------------------------------------------------------------------------
# Test enables of inferred clock gates
# ----------------------------------------------------------------------------

# gatesyn ties the test enable of every gate that it infers low. Each is
# moved to scan_en here, as on the gates of the RTL, so that scan shift also
# clocks the registers behind them. With scan_en at 0 the function is that
# of the mapped netlist.
set source [open $out/$top.mapped.v r]
set lines [split [read $source] "\n"]
close $source

set inferred 0
set found 0
set moved 0
set edited {}
foreach line $lines {
    if {[regexp {^\s*sg13g2_slgcp_1\s+(\S+)} $line -> name]} {
        set inferred [string match {*clockgate$*} $name]
        incr found $inferred
    } elseif {$inferred && [regexp {^(\s*\.SCE\()[^)]*(\).*)$} $line -> head tail]} {
        set line "${head}scan_en$tail"
        set inferred 0
        incr moved
    }
    lappend edited $line
}
if {$moved != $found} {
    error "synth.tcl: moved the test enable of $moved of $found inferred clock gates"
}

set result [open $out/$top.v w]
puts -nonewline $result [join $edited "\n"]
close $result
puts "synth.tcl: $moved inferred clock gates take scan_en on SCE"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                  > $out/results.txt
report_cell_usage -flat         > $out/cells.txt
report_estimate -path_count 4   > $out/estimate.txt
report_checks -path_count 20    > $out/timing.txt
report_check_types -violators   > $out/electrical.txt
report_self_check               > $out/self_check.txt
