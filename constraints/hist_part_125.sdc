# ============================================================================
# hist_part_125.sdc: timing constraints of the partition in the 125 MHz grade
# ============================================================================

# The released constraints with core_clk at 8.0 ns. Every other figure, and
# the scan shift period, is as in hist_part.sdc.

# Synthesis and layout read this file without SIGNOFF_MODE. That flow variant
# keeps the functional periods and leaves scan_en and test_mode free, so the
# shift paths get hold repair as well.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {flow func shift}} {
    error "hist_part.sdc: unknown SIGNOFF_MODE '$mode'"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    set core_period 50.0
} else {
    set core_period 8.0
}
set ring_period 50.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional operation holds both test controls low
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
    # Scan shift holds both test controls high
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
    # test_mode is static in both signed-off modes. Left free at the
    # functional period, it would ask for a reset bypass through every reset
    # pin within a cycle, which no mode needs, so the flow holds it low and
    # leaves only scan_en free.
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every partition port has a register here and another in the top strip next
# to the partition. One period therefore covers clock-to-output in one level,
# the wire between them and setup in the other. The external delay is set to
# half the period on both sides, so each level keeps the other half for its
# own logic and wire: 8.0 / 2 = 4.0 ns on core_clk (3.74 ns once the setup
# uncertainty is taken) and 50 / 2 = 25 ns on ring_clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

set core_budget [expr {$core_period / 2.0}]
set ring_budget [expr {$ring_period / 2.0}]

set core_inputs [get_ports {
    core_rst_n pix_valid* pix_bin* shot_strobe frame_strobe cfg_apply
    rd_ready fp_valid fp_pixel* fp_shots* fp_spads* scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7]
}]
set core_outputs [get_ports {
    pix_ready* rd_valid rd_data* rd_pixel* rd_bin* bg_valid bg_pixel*
    bg_rate*
}]
set ring_inputs  [get_ports {ring_rst_n ring_in_* scan_in[8]}]
set ring_outputs [get_ports {ring_out_*}]

set_input_delay  {*}$core -max $core_budget $core_inputs
set_input_delay  {*}$core -min 0.0          $core_inputs
set_output_delay {*}$core -max $core_budget $core_outputs
set_output_delay {*}$core -min 0.0          $core_outputs

set_input_delay  {*}$ring -max $ring_budget $ring_inputs
set_input_delay  {*}$ring -min 0.0          $ring_inputs
set_output_delay {*}$ring -max $ring_budget $ring_outputs
set_output_delay {*}$ring -min 0.0          $ring_outputs

# Every chain ends in a lockup latch that opens on the falling edge, so a
# scan output starts half a period late. The receiver, the first flop of the
# next segment, keeps a quarter period, and the output is given the rest.
set core_scan_out [get_ports {
    scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}]
set_output_delay {*}$core -max [expr {$core_period / 4.0}] $core_scan_out
set_output_delay {*}$core -min 0.0                         $core_scan_out
set_output_delay {*}$ring -max [expr {$ring_period / 4.0}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0                         [get_ports {scan_out[8]}]

# node_id is tied to the partition index in the top and never changes, so
# any budget holds. It is timed as a ring input, the domain of the node that
# reads it, rather than cut, so that its paths stay checked for setup and
# hold and no input is left unconstrained.
set_input_delay {*}$ring -max $ring_budget [get_ports node_id*]
set_input_delay {*}$ring -min 0.0          [get_ports node_id*]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Every crossing between the two clocks passes a two-stage synchronizer or is
# held until a synchronized qualifier reads it. The bound of one core period
# keeps the bits of a crossing bus within one cycle of the faster clock, well
# inside the two synchronizer cycles that the qualifier takes.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The clocks are asynchronous, so a hold relation between their edges has no
# meaning. The setup bound above stays in force.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
