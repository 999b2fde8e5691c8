// ============================================================================
// reset_xcheck.sv: four-state reset benches of the top and partition
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------

// Both benches share one stimulus: reset, then three frames with hits, shot
// and frame strobes, a stalling consumer and register traffic on the ring.
// Frame 1 ends with no shot pending and runs on the reset configuration.
// Frame 2 gets a shot during its readout, so that the next frame is skipped.
// Frame 3 runs with new frame parameters and a shot in the cycle of its
// closing strobe. Inputs change shortly after a rising edge and outputs are
// sampled at the falling edge.
module reset_xcheck_drive #(
  parameter int CHANNELS = 4,
  parameter bit TOP      = 1'b0
) (
  output logic                  core_clk,
  output logic                  ring_clk,
  output logic                  core_rst_n,
  output logic                  ring_rst_n,
  output logic [CHANNELS-1:0]   pix_valid,
  output logic [9*CHANNELS-1:0] pix_bin,
  output logic                  shot_strobe,
  output logic                  frame_strobe,
  output logic                  cfg_apply,
  output logic                  fp_valid,
  output logic [1:0]            fp_pixel,
  output logic [15:0]           fp_shots,
  output logic [6:0]            fp_spads,
  output logic                  ready,
  output logic                  ring_in_valid,
  output logic                  ring_in_start,
  output logic [7:0]            ring_in_data,
  output logic                  checking,
  output logic                  finished
);

  localparam realtime CORE_HALF      = 4.3475ns;
  localparam realtime RING_HALF      = 25ns;
  localparam realtime DRIVE_DELAY    = 1ns;
  localparam int      CLEAR_CYCLES   = 700;
  localparam int      SHOTS          = 16;
  localparam int      SHOT_SPACING   = 24;
  localparam int      READOUT_CYCLES = 3000;
  localparam int      SKIP_SHOT      = 1000;

  localparam logic [1:0] READ   = 2'b00;
  localparam logic [1:0] WRITE  = 2'b01;
  localparam logic [1:0] COMMIT = 2'b10;
  localparam logic [1:0] NO_OP  = 2'b11;

  // Clocks, which start once both resets are asserted
  bit clocks_on;

  initial begin
    core_clk = 1'b0;
    wait (clocks_on);
    forever #CORE_HALF core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_on);
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // Random source, the same on every simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // --------------------------------------------------------------------------
  // Pixels and consumer
  // --------------------------------------------------------------------------

  initial begin
    pix_valid = '0;
    pix_bin   = '0;
    ready     = 1'b1;
  end

  always @(posedge core_clk) begin
    #DRIVE_DELAY;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      pix_valid[channel]      = random_next() % 4 != 0;
      pix_bin[9*channel +: 9] = 9'(random_next());
    end
    ready = random_next() % 16 != 0;
  end

  // --------------------------------------------------------------------------
  // Resets and frames
  // --------------------------------------------------------------------------

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      #DRIVE_DELAY;
    end
  endtask

  task automatic strobe(bit shot, bit frame, bit apply = 1'b0);
    idle(1);
    shot_strobe  = shot;
    frame_strobe = frame;
    cfg_apply    = apply;
    idle(1);
    shot_strobe  = 1'b0;
    frame_strobe = 1'b0;
    cfg_apply    = 1'b0;
  endtask

  task automatic shots(int count);
    repeat (count) begin
      idle(SHOT_SPACING - 2);
      strobe(1'b1, 1'b0);
    end
  endtask

  // Short shot counts close each pixel's window within the next frame
  task automatic parameters();
    for (int pixel = 0; pixel < 4; pixel++) begin
      idle(1);
      fp_valid = 1'b1;
      fp_pixel = 2'(pixel);
      fp_shots = 16'(5 + pixel);
      fp_spads = 7'(40 + pixel);
    end
    idle(1);
    fp_valid = 1'b0;
  endtask

  // Both resets are asserted before the clocks run, the worst case that the
  // integration notes allow, so that only the asynchronous resets and two
  // clock edges in reset set the registers. At the top the ports are
  // released before the clocks start and the synchronizers hold the reset
  // for two edges. A partition gets its resets from those synchronizers, so
  // here each is released after the falling edge that follows the second
  // rising edge of its clock. The outputs are checked from the first edge.
  initial begin
    core_rst_n   = 1'b1;
    ring_rst_n   = 1'b1;
    shot_strobe  = 1'b0;
    frame_strobe = 1'b0;
    cfg_apply    = 1'b0;
    fp_valid     = 1'b0;
    fp_pixel     = '0;
    fp_shots     = '0;
    fp_spads     = '0;
    checking     = 1'b0;
    finished     = 1'b0;
    #10ns;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #10ns;
    if (TOP) begin
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    #10ns;
    clocks_on = 1'b1;
    checking  = 1'b1;
    fork
      begin
        repeat (2) @(posedge core_clk);
        @(negedge core_clk) core_rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge ring_clk);
        @(negedge ring_clk) ring_rst_n = 1'b1;
      end
    join

    // CLEAR and SYNC ignore these
    idle(100);
    strobe(1'b1, 1'b0);
    idle(100);
    strobe(1'b0, 1'b1);
    idle(CLEAR_CYCLES - 200);
    strobe(1'b1, 1'b0);
    idle(20);

    // Frame 1
    strobe(1'b0, 1'b1);
    shots(SHOTS);
    strobe(1'b0, 1'b1);
    idle(READOUT_CYCLES);

    // Frame 2, closed with an apply that comes before any commit, so that
    // it copies the holding registers' reset values
    shots(SHOTS);
    strobe(1'b0, 1'b1, 1'b1);
    parameters();
    idle(SKIP_SHOT);
    strobe(1'b1, 1'b0);
    idle(READOUT_CYCLES - SKIP_SHOT);

    // Frame 3, closed with the apply of the commit
    strobe(1'b0, 1'b1);
    shots(SHOTS);
    strobe(1'b1, 1'b1, 1'b1);
    idle(READOUT_CYCLES);

    repeat (4) @(posedge ring_clk);
    @(negedge core_clk);
    finished = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Ring
  // --------------------------------------------------------------------------

  logic [7:0] top_reads  [8]  = '{8'h02, 8'h00, 8'h01, 8'h08, 8'h09, 8'h0F, 8'h23, 8'h35};
  logic [7:0] part_reads [10] = '{8'h00, 8'h01, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0F, 8'h04};

  function automatic logic [31:0] packet(logic [1:0] command, int node, logic [7:0] address,
                                         logic [15:0] data, bit done = 1'b0);
    return {command, done, 2'b00, 3'(node), address, data};
  endfunction

  // The partition bench sees node 2 only, and its commit comes with done
  // set, as the top would send it on. A few packets are cut after byte 1.
  // The flags are read first, because a cut or a clear sets or clears them
  // and would hide a flag that has no reset. The commit comes during frame
  // 2's readout, and the second one is refused at the top.
  function automatic logic [31:0] ring_packet(int index, output int length);
    int turn;
    int node;
    length = 4;
    turn   = index / 10;
    node   = TOP ? turn % 5 : 2;
    case (index)
      2:       return packet(WRITE, node, 8'h00, TOP ? 16'h0400 : 16'h0010);
      3:       return packet(WRITE, node, 8'h01, TOP ? 16'h0100 : 16'h0180);
      4:       return packet(WRITE, 2, 8'h01, 16'h01A0);
      5:       return packet(READ, 6, 8'h08, 16'h0000);
      6:       return packet(NO_OP, node, 8'h0D, 16'h5A5A);
      150:     return packet(COMMIT, 0, 8'h00, 16'h0000, !TOP);
      151:     return packet(COMMIT, 0, 8'h00, 16'h0000, !TOP);
      default: ;
    endcase
    if (index % 37 == 20) begin
      length = 2;
      return packet(READ, node, 8'h0B, 16'h0000);
    end
    if (TOP && index % 37 == 21)
      return packet(WRITE, 0, 8'h03, 16'h000E);
    if (TOP && node == 0)
      return packet(READ, 0, top_reads[index % 8], 16'h0000);
    return packet(READ, node, part_reads[index % 10], 16'h0000);
  endfunction

  task automatic ring_cycle();
    @(posedge ring_clk);
    #DRIVE_DELAY;
  endtask

  initial begin
    logic [31:0] bytes;
    int          length;
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data  = '0;
    wait (ring_rst_n && clocks_on);
    repeat (8) ring_cycle();
    for (int index = 0; ; index++) begin
      bytes = ring_packet(index, length);
      for (int number = 0; number < length; number++) begin
        ring_cycle();
        ring_in_valid = 1'b1;
        ring_in_start = number == 0;
        ring_in_data  = bytes[31 - 8*number -: 8];
      end
      repeat (1 + random_next() % 4) begin
        ring_cycle();
        ring_in_valid = 1'b0;
        ring_in_start = 1'b0;
        ring_in_data  = 8'(random_next());
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Top
// ----------------------------------------------------------------------------

module reset_xcheck_top;

  localparam int FRAMES  = 3;
  localparam int BEATS   = FRAMES * 2048;
  localparam int UPDATES = 16 + FRAMES * 16;
  localparam int PACKETS = 200;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic checking;
  logic finished;

  logic [15:0]  pix_valid;
  logic [143:0] pix_bin;
  logic         shot_strobe;
  logic         frame_strobe;
  logic         hist_tready;
  logic         ring_in_valid;
  logic         ring_in_start;
  logic [7:0]   ring_in_data;

  wire  [15:0]  pix_ready;
  wire          hist_tvalid;
  wire  [63:0]  hist_tdata;
  wire  [10:0]  hist_tuser;
  wire          hist_tlast;
  wire          exp_valid;
  wire  [3:0]   exp_pixel;
  wire  [15:0]  exp_shots;
  wire  [3:0]   exp_atten;
  wire          ring_out_valid;
  wire          ring_out_start;
  wire  [7:0]   ring_out_data;

  reset_xcheck_drive #(
    .CHANNELS (16),
    .TOP      (1'b1)
  ) drive (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .pix_valid     (pix_valid),
    .pix_bin       (pix_bin),
    .shot_strobe   (shot_strobe),
    .frame_strobe  (frame_strobe),
    .cfg_apply     (),
    .fp_valid      (),
    .fp_pixel      (),
    .fp_shots      (),
    .fp_spads      (),
    .ready         (hist_tready),
    .ring_in_valid (ring_in_valid),
    .ring_in_start (ring_in_start),
    .ring_in_data  (ring_in_data),
    .checking      (checking),
    .finished      (finished)
  );

  hist_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pix_valid      (pix_valid),
    .pix_bin        (pix_bin),
    .pix_ready      (pix_ready),
    .shot_strobe    (shot_strobe),
    .frame_strobe   (frame_strobe),
    .hist_tvalid    (hist_tvalid),
    .hist_tready    (hist_tready),
    .hist_tdata     (hist_tdata),
    .hist_tuser     (hist_tuser),
    .hist_tlast     (hist_tlast),
    .exp_valid      (exp_valid),
    .exp_pixel      (exp_pixel),
    .exp_shots      (exp_shots),
    .exp_atten      (exp_atten),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // Checks
  int errors;
  int beats;
  int updates;
  int packets;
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

  // The reset holds the outputs low from its assertion, so they are also
  // sampled once before the first clock edge
  function automatic void core_sample();
    flag("pix_ready",   $isunknown(pix_ready));
    flag("hist_tvalid", $isunknown(hist_tvalid));
    flag("exp_valid",   $isunknown(exp_valid));
    if (hist_tvalid === 1'b1) begin
      flag("hist_tlast", $isunknown(hist_tlast));
      flag("hist_tuser", $isunknown(hist_tuser));
      flag("hist_tdata", $isunknown(hist_tdata));
      beats += hist_tready;
    end
    if (exp_valid === 1'b1) begin
      flag("exp_pixel", $isunknown(exp_pixel));
      flag("exp_shots", $isunknown(exp_shots));
      flag("exp_atten", $isunknown(exp_atten));
      updates++;
    end
  endfunction

  function automatic void ring_sample();
    flag("ring_out_valid", $isunknown(ring_out_valid));
    flag("ring_out_start", $isunknown(ring_out_start));
    if (ring_out_valid === 1'b1) begin
      flag("ring_out_data", $isunknown(ring_out_data));
      packets += ring_out_start === 1'b1;
    end
  endfunction

  always @(posedge checking) begin
    core_sample();
    ring_sample();
  end

  always @(negedge core_clk)
    if (checking)
      core_sample();

  always @(negedge ring_clk)
    if (checking)
      ring_sample();

  // Verdict
  initial begin
    @(posedge finished);
    if (errors > 0)
      $fatal(1, "reset_xcheck: FAIL, %0d unknown samples of %0d signals", errors, flagged.size());
    if (beats < BEATS || updates < UPDATES || packets < PACKETS)
      $fatal(1, "reset_xcheck: FAIL, %0d beats, %0d updates and %0d ring packets, short of %0d, %0d and %0d",
             beats, updates, packets, BEATS, UPDATES, PACKETS);
    $display("reset_xcheck: PASS, hist_top outputs known over %0d frames, %0d beats, %0d updates, %0d ring packets",
             FRAMES, beats, updates, packets);
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Partition
// ----------------------------------------------------------------------------

module reset_xcheck_part;

  localparam int FRAMES  = 3;
  localparam int BEATS   = FRAMES * 2048;
  localparam int REPORTS = FRAMES * 4;
  localparam int PACKETS = 200;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic checking;
  logic finished;

  logic [3:0]  pix_valid;
  logic [35:0] pix_bin;
  logic        shot_strobe;
  logic        frame_strobe;
  logic        cfg_apply;
  logic        fp_valid;
  logic [1:0]  fp_pixel;
  logic [15:0] fp_shots;
  logic [6:0]  fp_spads;
  logic        rd_ready;
  logic        ring_in_valid;
  logic        ring_in_start;
  logic [7:0]  ring_in_data;

  wire  [3:0]  pix_ready;
  wire         rd_valid;
  wire  [15:0] rd_data;
  wire  [1:0]  rd_pixel;
  wire  [8:0]  rd_bin;
  wire         bg_valid;
  wire  [1:0]  bg_pixel;
  wire  [15:0] bg_rate;
  wire         ring_out_valid;
  wire         ring_out_start;
  wire  [7:0]  ring_out_data;

  reset_xcheck_drive #(
    .CHANNELS (4),
    .TOP      (1'b0)
  ) drive (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .pix_valid     (pix_valid),
    .pix_bin       (pix_bin),
    .shot_strobe   (shot_strobe),
    .frame_strobe  (frame_strobe),
    .cfg_apply     (cfg_apply),
    .fp_valid      (fp_valid),
    .fp_pixel      (fp_pixel),
    .fp_shots      (fp_shots),
    .fp_spads      (fp_spads),
    .ready         (rd_ready),
    .ring_in_valid (ring_in_valid),
    .ring_in_start (ring_in_start),
    .ring_in_data  (ring_in_data),
    .checking      (checking),
    .finished      (finished)
  );

  hist_part dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node_id        (2'd1),
    .pix_valid      (pix_valid),
    .pix_bin        (pix_bin),
    .pix_ready      (pix_ready),
    .shot_strobe    (shot_strobe),
    .frame_strobe   (frame_strobe),
    .cfg_apply      (cfg_apply),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_data        (rd_data),
    .rd_pixel       (rd_pixel),
    .rd_bin         (rd_bin),
    .bg_valid       (bg_valid),
    .bg_pixel       (bg_pixel),
    .bg_rate        (bg_rate),
    .fp_valid       (fp_valid),
    .fp_pixel       (fp_pixel),
    .fp_shots       (fp_shots),
    .fp_spads       (fp_spads),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // Checks
  int errors;
  int beats;
  int reports;
  int packets;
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

  // The reset holds the outputs low from its assertion, so they are also
  // sampled once before the first clock edge
  function automatic void core_sample();
    flag("pix_ready", $isunknown(pix_ready));
    flag("rd_valid",  $isunknown(rd_valid));
    flag("bg_valid",  $isunknown(bg_valid));
    if (rd_valid === 1'b1) begin
      flag("rd_data",  $isunknown(rd_data));
      flag("rd_pixel", $isunknown(rd_pixel));
      flag("rd_bin",   $isunknown(rd_bin));
      beats += rd_ready;
    end
    if (bg_valid === 1'b1) begin
      flag("bg_pixel", $isunknown(bg_pixel));
      flag("bg_rate",  $isunknown(bg_rate));
      reports++;
    end
  endfunction

  function automatic void ring_sample();
    flag("ring_out_valid", $isunknown(ring_out_valid));
    flag("ring_out_start", $isunknown(ring_out_start));
    if (ring_out_valid === 1'b1) begin
      flag("ring_out_data", $isunknown(ring_out_data));
      packets += ring_out_start === 1'b1;
    end
  endfunction

  always @(posedge checking) begin
    core_sample();
    ring_sample();
  end

  always @(negedge core_clk)
    if (checking)
      core_sample();

  always @(negedge ring_clk)
    if (checking)
      ring_sample();

  // Verdict
  initial begin
    @(posedge finished);
    if (errors > 0)
      $fatal(1, "reset_xcheck: FAIL, %0d unknown samples of %0d signals", errors, flagged.size());
    if (beats < BEATS || reports < REPORTS || packets < PACKETS)
      $fatal(1, "reset_xcheck: FAIL, %0d beats, %0d reports and %0d ring packets, short of %0d, %0d and %0d",
             beats, reports, packets, BEATS, REPORTS, PACKETS);
    $display("reset_xcheck: PASS, hist_part outputs known over %0d frames, %0d beats, %0d reports, %0d ring packets",
             FRAMES, beats, reports, packets);
    $finish;
  end

endmodule
