// ============================================================================
// hist_top.sv: lock-step comparison of releases 1.2 and 1.3
// ============================================================================

`timescale 1ns/1ps

module hist_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  pix_valid,
  input  logic [143:0] pix_bin,
  output logic [15:0]  pix_ready,
  input  logic         shot_strobe,
  input  logic         frame_strobe,
  output logic         hist_tvalid,
  input  logic         hist_tready,
  output logic [63:0]  hist_tdata,
  output logic [10:0]  hist_tuser,
  output logic         hist_tlast,
  output logic         exp_valid,
  output logic [3:0]   exp_pixel,
  output logic [15:0]  exp_shots,
  output logic [3:0]   exp_atten,
  input  logic         ring_in_valid,
  input  logic         ring_in_start,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_start,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // ==========================================================================
  // Copies
  // ==========================================================================

  // The reference's outputs stay open and are read by hierarchical name
  r12_hist_top u_reference (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pix_valid      (pix_valid),
    .pix_bin        (pix_bin),
    .pix_ready      (),
    .shot_strobe    (shot_strobe),
    .frame_strobe   (frame_strobe),
    .hist_tvalid    (),
    .hist_tready    (hist_tready),
    .hist_tdata     (),
    .hist_tuser     (),
    .hist_tlast     (),
    .exp_valid      (),
    .exp_pixel      (),
    .exp_shots      (),
    .exp_atten      (),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (),
    .ring_out_start (),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       ()
  );

  lp_hist_top u_design (.*);

  // ==========================================================================
  // Qualifiers
  // ==========================================================================

  // A reset must have reached the registers before any output is defined.
  // The bench holds both resets low from time 0, which gives no falling
  // edge, so each domain starts at its first clock edge in reset.
  logic core_on = 1'b0;
  logic ring_on = 1'b0;

  always @(posedge core_clk) if (core_rst_n === 1'b0) core_on <= 1'b1;
  always @(posedge ring_clk) if (ring_rst_n === 1'b0) ring_on <= 1'b1;

  // Ring edges since the ring reset was last sampled low. Start flags count
  // once the reset has left its two synchronizer stages. A byte with valid
  // low carries what entered the ring 10 edges earlier (Interface
  // Specification, section 8.2), except for bytes that were on the ring at
  // the reset, so such bytes are compared only from RING_SETTLE edges on.
  localparam int RING_SYNC   = 2;
  localparam int RING_SETTLE = 12;

  int ring_quiet = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1)
      ring_quiet <= 0;
    else if (ring_quiet < RING_SETTLE)
      ring_quiet <= ring_quiet + 1;
  end

  wire ring_running = ring_on && ring_rst_n === 1'b1 && ring_quiet >= RING_SYNC;
  wire ring_settled = ring_on && ring_rst_n === 1'b1 && ring_quiet >= RING_SETTLE;

  // ==========================================================================
  // Comparison
  // ==========================================================================

  localparam int WORD        = 144;
  localparam int SHOWN_LIMIT = 20;

  longint unsigned core_cycles = 0;
  longint unsigned ring_cycles = 0;
  longint unsigned mismatches  = 0;
  longint unsigned beats [string];

  always @(posedge core_clk) if (core_on) core_cycles <= core_cycles + 1;
  always @(posedge ring_clk) if (ring_on) ring_cycles <= ring_cycles + 1;

  // Ports are read as the edge arrives, before the registers of either copy
  // update. This relies on the bench changing its inputs only after an edge.
  // An X in either copy counts as a mismatch even where both agree.
  function automatic void compare(string clock, string port, int width,
                                  logic [WORD-1:0] expected, logic [WORD-1:0] actual);
    if (!$isunknown(expected) && !$isunknown(actual) && expected === actual)
      return;
    mismatches++;
    if (mismatches <= SHOWN_LIMIT)
      $display("LOCKSTEP MISMATCH %0d at %0.3f ns, %s cycle %0d, %s: reference %0d'h%0h, design %0d'h%0h",
               mismatches, $realtime, clock, (clock == "core_clk") ? core_cycles : ring_cycles, port,
               width, expected, width, actual);
  endfunction

  `define EITHER(VALID) (u_reference.VALID !== 1'b0 || u_design.VALID !== 1'b0)

  `define PORT(CLOCK, WHEN, SIGNAL) \
    always @(posedge CLOCK) if (WHEN) \
      compare(`"CLOCK`", `"SIGNAL`", $bits(u_reference.SIGNAL), u_reference.SIGNAL, u_design.SIGNAL);

  `define BEATS(CLOCK, WHEN, VALID) \
    always @(posedge CLOCK) if (WHEN && `EITHER(VALID)) beats[`"VALID`"]++;

  // --------------------------------------------------------------------------
  // Top ports
  // --------------------------------------------------------------------------

  //     clock     when                                        port
  `PORT (core_clk, core_on,                                    pix_ready)
  `PORT (core_clk, core_on,                                    hist_tvalid)
  `PORT (core_clk, core_on && `EITHER(hist_tvalid),            hist_tdata)
  `PORT (core_clk, core_on && `EITHER(hist_tvalid),            hist_tuser)
  `PORT (core_clk, core_on && `EITHER(hist_tvalid),            hist_tlast)
  `PORT (core_clk, core_on,                                    exp_valid)
  `PORT (core_clk, core_on && `EITHER(exp_valid),              exp_pixel)
  `PORT (core_clk, core_on && `EITHER(exp_valid),              exp_shots)
  `PORT (core_clk, core_on && `EITHER(exp_valid),              exp_atten)
  `PORT (core_clk, core_on,                                    scan_out)
  `PORT (ring_clk, ring_on,                                    ring_out_valid)
  `PORT (ring_clk, ring_running,                               ring_out_start)
  `PORT (ring_clk, ring_on && (`EITHER(ring_out_valid) || ring_settled), ring_out_data)

  `BEATS(core_clk, core_on, hist_tvalid)
  `BEATS(core_clk, core_on, exp_valid)
  `BEATS(ring_clk, ring_on, ring_out_valid)

  // --------------------------------------------------------------------------
  // Partition ports
  // --------------------------------------------------------------------------

  // Inputs are compared as well, since the top drives all but the pixels,
  // the test controls and node_id
  `define PARTITION(PART) \
    `PORT (core_clk, core_on,                                  PART.core_rst_n) \
    `PORT (core_clk, core_on,                                  PART.node_id) \
    `PORT (core_clk, core_on,                                  PART.pix_valid) \
    `PORT (core_clk, core_on,                                  PART.pix_bin) \
    `PORT (core_clk, core_on,                                  PART.pix_ready) \
    `PORT (core_clk, core_on,                                  PART.shot_strobe) \
    `PORT (core_clk, core_on,                                  PART.frame_strobe) \
    `PORT (core_clk, core_on,                                  PART.cfg_apply) \
    `PORT (core_clk, core_on,                                  PART.rd_valid) \
    `PORT (core_clk, core_on,                                  PART.rd_ready) \
    `PORT (core_clk, core_on && `EITHER(PART.rd_valid),        PART.rd_data) \
    `PORT (core_clk, core_on && `EITHER(PART.rd_valid),        PART.rd_pixel) \
    `PORT (core_clk, core_on && `EITHER(PART.rd_valid),        PART.rd_bin) \
    `PORT (core_clk, core_on,                                  PART.bg_valid) \
    `PORT (core_clk, core_on && `EITHER(PART.bg_valid),        PART.bg_pixel) \
    `PORT (core_clk, core_on && `EITHER(PART.bg_valid),        PART.bg_rate) \
    `PORT (core_clk, core_on,                                  PART.fp_valid) \
    `PORT (core_clk, core_on && `EITHER(PART.fp_valid),        PART.fp_pixel) \
    `PORT (core_clk, core_on && `EITHER(PART.fp_valid),        PART.fp_shots) \
    `PORT (core_clk, core_on && `EITHER(PART.fp_valid),        PART.fp_spads) \
    `PORT (core_clk, core_on,                                  PART.scan_en) \
    `PORT (core_clk, core_on,                                  PART.test_mode) \
    `PORT (core_clk, core_on,                                  PART.scan_in) \
    `PORT (core_clk, core_on,                                  PART.scan_out) \
    `PORT (ring_clk, ring_on,                                  PART.ring_rst_n) \
    `PORT (ring_clk, ring_on,                                  PART.ring_in_valid) \
    `PORT (ring_clk, ring_running,                             PART.ring_in_start) \
    `PORT (ring_clk, ring_on && (`EITHER(PART.ring_in_valid) || ring_settled), PART.ring_in_data) \
    `PORT (ring_clk, ring_on,                                  PART.ring_out_valid) \
    `PORT (ring_clk, ring_running,                             PART.ring_out_start) \
    `PORT (ring_clk, ring_on && (`EITHER(PART.ring_out_valid) || ring_settled), PART.ring_out_data) \
    `BEATS(core_clk, core_on, PART.rd_valid) \
    `BEATS(core_clk, core_on, PART.bg_valid) \
    `BEATS(core_clk, core_on, PART.fp_valid) \
    `BEATS(ring_clk, ring_on, PART.ring_out_valid)

  `PARTITION(u_part0)
  `PARTITION(u_part1)
  `PARTITION(u_part2)
  `PARTITION(u_part3)

  `undef PARTITION
  `undef BEATS
  `undef PORT
  `undef EITHER

  // ==========================================================================
  // Verdict
  // ==========================================================================

  // A run that compared nothing in a domain fails as well
  final begin
    longint unsigned beat_total;

    beat_total = 0;
    foreach (beats[valid]) begin
      $display("LOCKSTEP beats %s %0d", valid, beats[valid]);
      beat_total += beats[valid];
    end
    $display("LOCKSTEP cycles core_clk %0d ring_clk %0d", core_cycles, ring_cycles);
    if (mismatches == 0 && core_cycles > 0 && ring_cycles > 0) begin
      $display("LOCKSTEP PASS %0d %0d", core_cycles + ring_cycles, beat_total);
    end else begin
      $display("LOCKSTEP FAIL %0d", mismatches);
      $error("lock-step comparison failed: %0d mismatches, %0d core and %0d ring cycles compared",
             mismatches, core_cycles, ring_cycles);
    end
  end

endmodule
