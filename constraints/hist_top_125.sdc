# ============================================================================
# hist_top_125.sdc: timing constraints of the block top in the 125 MHz grade
# ============================================================================

# The released constraints with core_clk at 8.0 ns. The port budgets stay in
# ns, since they are the delays of the front ends, the timing generator and
# the peak detector outside the block, which do not shrink with its clock.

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
    error "hist_top.sdc: unknown SIGNOFF_MODE '$mode'"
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
# Pixel, strobe, stream and exposure ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

set pixel_in  [get_ports {pix_valid* pix_bin*}]
set strobes   [get_ports {shot_strobe frame_strobe}]
set stream_in [get_ports hist_tready]

set_input_delay {*}$core -max 3.5 $pixel_in
set_input_delay {*}$core -min 0.0 $pixel_in
set_input_delay {*}$core -max 4.6 $strobes
set_input_delay {*}$core -min 0.0 $strobes
set_input_delay {*}$core -max 4.3 $stream_in
set_input_delay {*}$core -min 0.0 $stream_in

set pixel_out    [get_ports pix_ready*]
set stream_out   [get_ports {hist_tvalid hist_tdata* hist_tuser* hist_tlast}]
set exposure_out [get_ports exp_*]

set_output_delay {*}$core -max 3.5 $pixel_out
set_output_delay {*}$core -min 0.0 $pixel_out
set_output_delay {*}$core -max 4.3 $stream_out
set_output_delay {*}$core -min 0.0 $stream_out
set_output_delay {*}$core -max 3.9 $exposure_out
set_output_delay {*}$core -min 0.0 $exposure_out

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------

set ring_in  [get_ports ring_in_*]
set ring_out [get_ports ring_out_*]

set_input_delay  {*}$ring -max 20.0 $ring_in
set_input_delay  {*}$ring -min 0.0  $ring_in
set_output_delay {*}$ring -max 20.0 $ring_out
set_output_delay {*}$ring -min 0.0  $ring_out

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# The specification gives the test ports no budget. They take half the
# period of the clock that their chain or their registers run on, as the
# partition ports do.
set core_budget [expr {$core_period / 2.0}]
set ring_budget [expr {$ring_period / 2.0}]

set core_test_in [get_ports {
    scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7]
}]
set core_test_out [get_ports {
    scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}]
set ring_test_in  [get_ports {scan_in[8]}]
set ring_test_out [get_ports {scan_out[8]}]

set_input_delay  {*}$core -max $core_budget $core_test_in
set_input_delay  {*}$core -min 0.0          $core_test_in
set_input_delay  {*}$ring -max $ring_budget $ring_test_in
set_input_delay  {*}$ring -min 0.0          $ring_test_in

# Every chain ends in a partition's lockup latch, which opens on the falling
# edge, so a scan output starts half a period late. In shift it is given a
# quarter period outside. Outside shift the scan outputs carry nothing and
# only have to settle within the period less 0.5 ns, since the chains of the east
# partitions cross the whole block to the south-west corner.
if {$mode eq "shift"} {
    set scan_out_budget [expr {$core_period / 4.0}]
} else {
    set scan_out_budget 0.5
}
set_output_delay {*}$core -max $scan_out_budget $core_test_out
set_output_delay {*}$core -min 0.0                         $core_test_out
set_output_delay {*}$ring -max [expr {$ring_period / 4.0}] $ring_test_out
set_output_delay {*}$ring -min 0.0                         $ring_test_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through a two-stage
# reset synchronizer in their own domain, so they carry no input delay. The
# bound of one period of the domain keeps the assertion, and the test-mode
# bypass to every register, within a cycle.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]

# Release is timed at the synchronizers, so the ports need no hold check
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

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
