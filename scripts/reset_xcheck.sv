// ============================================================================
// reset_xcheck.sv: four-state reset benches of the top and partition
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Top
// ----------------------------------------------------------------------------

module reset_xcheck_top;

  localparam realtime CORE_HALF    = 4.3475ns;
  localparam realtime RING_HALF    = 25ns;
  localparam int      RESET_CYCLES = 16;
  localparam int      HELD_CYCLES  = 4;
  localparam int      CHECK_CYCLES = 400;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;

  wire  [15:0] pix_ready;
  wire         hist_tvalid;
  wire         hist_tlast;
  wire         exp_valid;
  wire         ring_out_valid;
  wire         ring_out_start;

  hist_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pix_valid      ('0),
    .pix_bin        ('0),
    .pix_ready      (pix_ready),
    .shot_strobe    (1'b0),
    .frame_strobe   (1'b0),
    .hist_tvalid    (hist_tvalid),
    .hist_tready    (1'b1),
    .hist_tdata     (),
    .hist_tuser     (),
    .hist_tlast     (hist_tlast),
    .exp_valid      (exp_valid),
    .exp_pixel      (),
    .exp_shots      (),
    .exp_atten      (),
    .ring_in_valid  (1'b0),
    .ring_in_start  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .ring_out_data  (),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #CORE_HALF core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // Checks
  bit checking;
  int errors;
  bit flagged [string];

  function automatic void flag(string name, bit unknown);
    if (!unknown)
      return;
    errors++;
    if (!flagged.exists(name)) begin
      flagged[name] = 1'b1;
      $display("reset_xcheck: %s is X or Z at %0.3f ns", name, $realtime);
    end
  endfunction

  always @(negedge core_clk)
    if (checking) begin
      flag("pix_ready",   $isunknown(pix_ready));
      flag("hist_tvalid", $isunknown(hist_tvalid));
      flag("hist_tlast",  $isunknown(hist_tlast));
      flag("exp_valid",   $isunknown(exp_valid));
    end

  always @(negedge ring_clk)
    if (checking) begin
      flag("ring_out_valid", $isunknown(ring_out_valid));
      flag("ring_out_start", $isunknown(ring_out_start));
    end

  // Both resets are asserted from the start and released apart, each after
  // the falling edge of its own clock. The outputs are checked from the last
  // ring cycles of reset on, once the reset has passed every synchronizer and
  // pipeline stage.
  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    checking = 1'b1;
    repeat (HELD_CYCLES) @(posedge ring_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge ring_clk) ring_rst_n = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    if (errors > 0)
      $fatal(1, "reset_xcheck: FAIL, %0d unknown samples of %0d signals", errors, flagged.size());
    $display("reset_xcheck: PASS, hist_top control outputs known for %0d core cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Partition
// ----------------------------------------------------------------------------

// The partition's resets come from the top as timed signals, so they change
// after a falling edge here.
module reset_xcheck_part;

  localparam realtime CORE_HALF    = 4.3475ns;
  localparam realtime RING_HALF    = 25ns;
  localparam int      RESET_CYCLES = 16;
  localparam int      HELD_CYCLES  = 4;
  localparam int      CHECK_CYCLES = 400;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;

  wire  [3:0] pix_ready;
  wire        rd_valid;
  wire        bg_valid;
  wire        ring_out_valid;
  wire        ring_out_start;

  hist_part dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node_id        (2'd1),
    .pix_valid      ('0),
    .pix_bin        ('0),
    .pix_ready      (pix_ready),
    .shot_strobe    (1'b0),
    .frame_strobe   (1'b0),
    .cfg_apply      (1'b0),
    .rd_valid       (rd_valid),
    .rd_ready       (1'b1),
    .rd_data        (),
    .rd_pixel       (),
    .rd_bin         (),
    .bg_valid       (bg_valid),
    .bg_pixel       (),
    .bg_rate        (),
    .fp_valid       (1'b0),
    .fp_pixel       ('0),
    .fp_shots       ('0),
    .fp_spads       ('0),
    .ring_in_valid  (1'b0),
    .ring_in_start  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .ring_out_data  (),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #CORE_HALF core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // Checks
  bit checking;
  int errors;
  bit flagged [string];

  function automatic void flag(string name, bit unknown);
    if (!unknown)
      return;
    errors++;
    if (!flagged.exists(name)) begin
      flagged[name] = 1'b1;
      $display("reset_xcheck: %s is X or Z at %0.3f ns", name, $realtime);
    end
  endfunction

  always @(negedge core_clk)
    if (checking) begin
      flag("pix_ready", $isunknown(pix_ready));
      flag("rd_valid",  $isunknown(rd_valid));
      flag("bg_valid",  $isunknown(bg_valid));
    end

  always @(negedge ring_clk)
    if (checking) begin
      flag("ring_out_valid", $isunknown(ring_out_valid));
      flag("ring_out_start", $isunknown(ring_out_start));
    end

  // Sequence
  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    checking = 1'b1;
    repeat (HELD_CYCLES) @(posedge ring_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge ring_clk) ring_rst_n = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    if (errors > 0)
      $fatal(1, "reset_xcheck: FAIL, %0d unknown samples of %0d signals", errors, flagged.size());
    $display("reset_xcheck: PASS, hist_part control outputs known for %0d core cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
