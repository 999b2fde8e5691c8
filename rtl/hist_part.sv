// ============================================================================
// hist_part.sv: histogram partition of four pixels
// ============================================================================

module hist_part #(
  parameter int ENGINES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [1:0]  node_id,

  // Pixels
  input  logic [3:0]  pix_valid,
  input  logic [35:0] pix_bin,
  output logic [3:0]  pix_ready,

  // Strobes and configuration apply
  input  logic        shot_strobe,
  input  logic        frame_strobe,
  input  logic        cfg_apply,

  // Readout stream
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [15:0] rd_data,
  output logic [1:0]  rd_pixel,
  output logic [8:0]  rd_bin,

  // Background report
  output logic        bg_valid,
  output logic [1:0]  bg_pixel,
  output logic [15:0] bg_rate,

  // Frame parameters
  input  logic        fp_valid,
  input  logic [1:0]  fp_pixel,
  input  logic [15:0] fp_shots,
  input  logic [6:0]  fp_spads,

  // Register ring
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_start,
  output logic [7:0]  ring_out_data,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int PIXELS = 4 / ENGINES;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic        shot_strobe_q;
  logic        frame_strobe_q;
  logic        cfg_apply_q;
  logic        fp_valid_q;
  logic [1:0]  fp_pixel_q;
  logic [15:0] fp_shots_q;
  logic [6:0]  fp_spads_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shot_strobe_q  <= 1'b0;
      frame_strobe_q <= 1'b0;
      cfg_apply_q    <= 1'b0;
      fp_valid_q     <= 1'b0;
    end else begin
      shot_strobe_q  <= shot_strobe;
      frame_strobe_q <= frame_strobe;
      cfg_apply_q    <= cfg_apply;
      fp_valid_q     <= fp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    fp_pixel_q <= fp_pixel;
    fp_shots_q <= fp_shots;
    fp_spads_q <= fp_spads;
  end

  // --------------------------------------------------------------------------
  // Frame sequencer
  // --------------------------------------------------------------------------

  logic        accum_next;
  logic [3:0]  window;
  logic        clear_enable;
  logic [8:0]  clear_bin;
  logic [3:0]  hit_discarded;
  logic [3:0]  hit_saturated;
  logic        engine_start;
  logic [16:0] frame_shots;
  logic [63:0] pixel_shots;
  logic [27:0] pixel_spads;
  logic        engine_busy;
  logic        readout_done;
  logic [95:0] stat_words;

  frame_seq u_seq (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .shot_strobe   (shot_strobe_q),
    .frame_strobe  (frame_strobe_q),
    .fp_valid      (fp_valid_q),
    .fp_pixel      (fp_pixel_q),
    .fp_shots      (fp_shots_q),
    .fp_spads      (fp_spads_q),
    .accum_next    (accum_next),
    .window        (window),
    .clear_enable  (clear_enable),
    .clear_bin     (clear_bin),
    .hit_discarded (hit_discarded),
    .hit_saturated (hit_saturated),
    .engine_start  (engine_start),
    .frame_shots   (frame_shots),
    .pixel_shots   (pixel_shots),
    .pixel_spads   (pixel_spads),
    .engine_busy   (engine_busy),
    .readout_done  (readout_done),
    .stat_words    (stat_words)
  );

  // --------------------------------------------------------------------------
  // Ring node
  // --------------------------------------------------------------------------

  logic [31:0] cfg_words;
  logic        unused_commit_accepted;

  ring_node #(
    .IS_TOP     (1'b0),
    .CFG_WORDS  (2),
    .CFG_RESET  ({16'h01FF, 16'h01C0}),
    .STAT_WORDS (6)
  ) u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .node_num        ({1'b0, node_id} + 3'd1),
    .in_valid        (ring_in_valid),
    .in_start        (ring_in_start),
    .in_data         (ring_in_data),
    .out_valid       (ring_out_valid),
    .out_start       (ring_out_start),
    .out_data        (ring_out_data),
    .cfg_apply       (cfg_apply_q),
    .cfg_committed   (cfg_words),
    .stat_words      (stat_words),
    .commit_allow    (1'b0),
    .commit_accepted (unused_commit_accepted),
    .holding_load    (1'b0)
  );

  // --------------------------------------------------------------------------
  // Correction engines
  // --------------------------------------------------------------------------

  logic [63:0] lane_read_data;
  logic [3:0]  engine_read;
  logic [8:0]  engine_read_bin [ENGINES];
  logic [3:0]  engine_write;
  logic [8:0]  engine_write_bin [ENGINES];
  logic [15:0] engine_write_data [ENGINES];
  logic [3:0]  pixel_done;
  logic [15:0] report_rate [ENGINES];
  logic [ENGINES-1:0] busy;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    coates_engine #(
      .PIXELS (PIXELS)
    ) u_engine (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .start        (engine_start),
      .frame_shots  (frame_shots),
      .pixel_shots  (pixel_shots[engine*PIXELS*16 +: PIXELS*16]),
      .pixel_spads  (pixel_spads[engine*PIXELS*7 +: PIXELS*7]),
      .window_first (cfg_words[8:0]),
      .window_last  (cfg_words[24:16]),
      .busy         (busy[engine]),
      .read_enable  (engine_read[engine*PIXELS +: PIXELS]),
      .read_bin     (engine_read_bin[engine]),
      .read_data    (lane_read_data[engine*PIXELS*16 +: PIXELS*16]),
      .write_enable (engine_write[engine*PIXELS +: PIXELS]),
      .write_bin    (engine_write_bin[engine]),
      .write_data   (engine_write_data[engine]),
      .pixel_done   (pixel_done[engine*PIXELS +: PIXELS]),
      .report_rate  (report_rate[engine])
    );
  end

  assign engine_busy = |busy;

  // The window bits above 8 are reserved
  logic unused_cfg;
  assign unused_cfg = ^{cfg_words[31:25], cfg_words[15:9]};

  // --------------------------------------------------------------------------
  // Background report
  // --------------------------------------------------------------------------

  if (ENGINES == 1) begin : g_report
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        bg_valid <= 1'b0;
      end else begin
        bg_valid <= |pixel_done;
      end
    end

    always_ff @(posedge core_clk) begin
      if (|pixel_done) begin
        bg_pixel <= {pixel_done[3] || pixel_done[2], pixel_done[3] || pixel_done[1]};
        bg_rate  <= report_rate[0];
      end
    end
  end else begin : g_report
    // Both engines finish a pixel in the same cycle, so the second report
    // waits one cycle.
    logic        held_valid;
    logic [1:0]  held_pixel;
    logic [15:0] held_rate;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        bg_valid   <= 1'b0;
        held_valid <= 1'b0;
      end else begin
        bg_valid   <= held_valid || (|pixel_done[1:0]) || (|pixel_done[3:2]);
        held_valid <= (|pixel_done[1:0]) && (|pixel_done[3:2]);
      end
    end

    always_ff @(posedge core_clk) begin
      held_pixel <= {1'b1, pixel_done[3]};
      held_rate  <= report_rate[1];
      if (held_valid) begin
        bg_pixel <= held_pixel;
        bg_rate  <= held_rate;
      end else if (|pixel_done[1:0]) begin
        bg_pixel <= {1'b0, pixel_done[1]};
        bg_rate  <= report_rate[0];
      end else begin
        bg_pixel <= {1'b1, pixel_done[3]};
        bg_rate  <= report_rate[1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Readout
  // --------------------------------------------------------------------------

  logic [3:0] readout_read;
  logic [8:0] readout_read_bin;
  logic [3:0] readout_clear;
  logic [8:0] readout_clear_bin;

  readout u_readout (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .pixel_done   (pixel_done),
    .read_enable  (readout_read),
    .read_bin     (readout_read_bin),
    .read_data    (lane_read_data),
    .clear_enable (readout_clear),
    .clear_bin    (readout_clear_bin),
    .done         (readout_done),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .rd_pixel     (rd_pixel),
    .rd_bin       (rd_bin)
  );

  // --------------------------------------------------------------------------
  // Lanes and SRAMs
  // --------------------------------------------------------------------------

  // The engine, the readout and the clearing pass never use one SRAM in the
  // same cycle, so their requests are merged without arbitration.
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
    localparam int ENGINE = pixel / PIXELS;

    logic        access_read;
    logic [8:0]  access_read_bin;
    logic        access_write;
    logic [8:0]  access_write_bin;
    logic [15:0] access_write_data;
    logic        sram_read_enable;
    logic [8:0]  sram_read_address;
    logic [15:0] sram_read_data;
    logic        sram_write_enable;
    logic [8:0]  sram_write_address;
    logic [15:0] sram_write_data;

    assign access_read       = engine_read[pixel] || readout_read[pixel];
    assign access_read_bin   = engine_read[pixel] ? engine_read_bin[ENGINE] : readout_read_bin;
    assign access_write      = engine_write[pixel] || readout_clear[pixel] || clear_enable;
    assign access_write_bin  = engine_write[pixel] ? engine_write_bin[ENGINE] : (readout_clear[pixel] ? readout_clear_bin : clear_bin);
    assign access_write_data = engine_write[pixel] ? engine_write_data[ENGINE] : 16'd0;

    hist_lane u_lane (
      .core_clk           (core_clk),
      .core_rst_n         (core_rst_n),
      .pix_valid          (pix_valid[pixel]),
      .pix_bin            (pix_bin[pixel*9 +: 9]),
      .pix_ready          (pix_ready[pixel]),
      .accum_next         (accum_next),
      .window             (window[pixel]),
      .hit_discarded      (hit_discarded[pixel]),
      .hit_saturated      (hit_saturated[pixel]),
      .access_read        (access_read),
      .access_read_bin    (access_read_bin),
      .access_write       (access_write),
      .access_write_bin   (access_write_bin),
      .access_write_data  (access_write_data),
      .read_data          (lane_read_data[pixel*16 +: 16]),
      .sram_read_enable   (sram_read_enable),
      .sram_read_address  (sram_read_address),
      .sram_read_data     (sram_read_data),
      .sram_write_enable  (sram_write_enable),
      .sram_write_address (sram_write_address),
      .sram_write_data    (sram_write_data)
    );

    hist_sram u_sram (
      .clk           (core_clk),
      .read_enable   (sram_read_enable),
      .read_address  (sram_read_address),
      .read_data     (sram_read_data),
      .write_enable  (sram_write_enable),
      .write_address (sram_write_address),
      .write_data    (sram_write_data)
    );
  end

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  // Chains are stitched in layout
  assign scan_out = 9'd0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule
