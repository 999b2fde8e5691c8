// ============================================================================
// frame_seq.sv: frame phases, shot window, parameters and status
// ============================================================================

module frame_seq (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // Registered strobes and frame parameter updates
  input  logic         shot_strobe,
  input  logic         frame_strobe,
  input  logic         fp_valid,
  input  logic [1:0]   fp_pixel,
  input  logic [15:0]  fp_shots,
  input  logic [6:0]   fp_spads,

  // Lanes
  output logic         accum_next,
  output logic [3:0]   window,
  output logic         clear_enable,
  output logic [8:0]   clear_bin,
  input  logic [3:0]   hit_discarded,
  input  logic [3:0]   hit_saturated,

  // Correction and readout
  output logic         engine_start,
  output logic [16:0]  frame_shots,
  output logic [63:0]  pixel_shots,
  output logic [27:0]  pixel_spads,
  input  logic         engine_busy,
  input  logic         readout_done,

  // Status words 0x08 to 0x0D
  output logic [95:0]  stat_words
);

  localparam logic [2:0] CLEAR   = 3'd0;
  localparam logic [2:0] SYNC    = 3'd1;
  localparam logic [2:0] ACCUM   = 3'd2;
  localparam logic [2:0] DRAIN   = 3'd3;
  localparam logic [2:0] CORRECT = 3'd4;
  localparam logic [2:0] READOUT = 3'd5;

  logic [2:0] phase;

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  logic [8:0] phase_count;
  logic [2:0] phase_next;
  logic       in_sync;
  logic       in_accum;
  logic       frame_close;
  logic       skip_pending;
  logic       skip_now;
  logic       correct_end;
  logic       readout_end;

  assign in_sync     = (phase == SYNC);
  assign in_accum    = (phase == ACCUM);
  assign frame_close = in_accum && frame_strobe;
  assign skip_now    = skip_pending || shot_strobe;
  assign correct_end = (phase == CORRECT) && !engine_busy;
  assign readout_end = (phase == READOUT) && readout_done;

  always_comb begin
    phase_next = phase;
    case (phase)
      CLEAR: begin
        if (&phase_count) begin
          phase_next = SYNC;
        end
      end
      SYNC: begin
        if (frame_strobe) begin
          phase_next = ACCUM;
        end
      end
      ACCUM: begin
        if (frame_strobe) begin
          phase_next = DRAIN;
        end
      end
      DRAIN: begin
        if (phase_count == 9'd5) begin
          phase_next = CORRECT;
        end
      end
      CORRECT: begin
        if (!engine_busy) begin
          phase_next = READOUT;
        end
      end
      READOUT: begin
        if (readout_done) begin
          phase_next = skip_now ? SYNC : ACCUM;
        end
      end
      default: begin
        phase_next = CLEAR;
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase       <= CLEAR;
      phase_count <= 9'd0;
    end else begin
      phase <= phase_next;
      if (phase_next != phase) begin
        phase_count <= 9'd0;
      end else if ((phase == CLEAR) || (phase == DRAIN)) begin
        phase_count <= phase_count + 9'd1;
      end
    end
  end

  // A shot strobe between the closing strobe and the end of readout means
  // the next frame has already lost shots.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skip_pending <= 1'b0;
    end else if (readout_end) begin
      skip_pending <= 1'b0;
    end else if (shot_strobe && ((phase == DRAIN) || (phase == CORRECT) || (phase == READOUT))) begin
      skip_pending <= 1'b1;
    end
  end

  assign accum_next   = (phase_next == ACCUM);
  assign clear_enable = (phase == CLEAR);
  assign clear_bin    = phase_count;
  assign engine_start = (phase == DRAIN) && (phase_count == 9'd5);

  // --------------------------------------------------------------------------
  // Frame parameters
  // --------------------------------------------------------------------------

  // Pending copy, one bank per pixel
  logic [15:0] pending_shots [4];
  logic [6:0]  pending_spads [4];

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pending
    logic        pending_clock;
    logic [15:0] shots;
    logic [6:0]  spads;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (fp_valid && (fp_pixel == 2'(pixel))),
      .test_enable (scan_en),
      .gated_clk   (pending_clock)
    );

    always_ff @(posedge pending_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        shots <= 16'd1000;
        spads <= 7'd64;
      end else begin
        shots <= fp_shots;
        spads <= fp_spads;
      end
    end

    assign pending_shots[pixel] = shots;
    assign pending_spads[pixel] = spads;
  end

  // Active copy, taken at every frame strobe in any phase
  logic        active_clock;
  logic [15:0] active_shots [4];
  logic [6:0]  active_spads [4];

  clock_gate u_active_gate (
    .clk         (core_clk),
    .enable      (frame_strobe),
    .test_enable (scan_en),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active_shots <= '{default: 16'd1000};
      active_spads <= '{default: 7'd64};
    end else begin
      active_shots <= pending_shots;
      active_spads <= pending_spads;
    end
  end

  // Correction copy, taken at the closing strobe and held through CORRECT
  logic frame_clock;

  clock_gate u_frame_gate (
    .clk         (core_clk),
    .enable      (frame_close),
    .test_enable (scan_en),
    .gated_clk   (frame_clock)
  );

  // --------------------------------------------------------------------------
  // Shot window
  // --------------------------------------------------------------------------

  // The strobe seen here and the hit in lane stage 3 were at the top's ports
  // in the same cycle, and that strobe already counts for the hit. The
  // window therefore combines the strobe with flags of the count so far.
  logic [16:0] shot_count;
  logic [16:0] shot_total;
  logic [16:0] shot_count_next;
  logic [15:0] shots_next [4];
  logic        shot_started;
  logic [3:0]  shot_within;
  logic [3:0]  shot_below;

  assign shot_total      = (in_accum && shot_strobe && !(&shot_count)) ? shot_count + 17'd1 : shot_count;
  assign shot_count_next = frame_close ? 17'd0 : shot_total;
  assign shots_next      = frame_strobe ? pending_shots : active_shots;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shot_count   <= 17'd0;
      shot_started <= 1'b0;
      shot_within  <= 4'd0;
      shot_below   <= 4'd0;
    end else begin
      shot_count   <= shot_count_next;
      shot_started <= (shot_count_next != 17'd0);
      for (int pixel = 0; pixel < 4; pixel++) begin
        shot_within[pixel] <= (shot_count_next <= {1'b0, shots_next[pixel]});
        shot_below[pixel]  <= (shot_count_next < {1'b0, shots_next[pixel]});
      end
    end
  end

  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      window[pixel] = in_accum && (shot_strobe ? shot_below[pixel] : (shot_started && shot_within[pixel]));
    end
  end

  always_ff @(posedge frame_clock) begin
    frame_shots <= shot_total;
    for (int pixel = 0; pixel < 4; pixel++) begin
      pixel_shots[pixel*16 +: 16] <= active_shots[pixel];
      pixel_spads[pixel*7 +: 7]   <= active_spads[pixel];
    end
  end

  // --------------------------------------------------------------------------
  // Status counters
  // --------------------------------------------------------------------------

  logic [15:0] discarded_count;
  logic [15:0] saturated_count;
  logic [15:0] ignored_count;
  logic [15:0] done_count;
  logic [15:0] skipped_count;
  logic [2:0]  discarded_step;
  logic [2:0]  saturated_step;
  logic [1:0]  ignored_step;
  logic [16:0] discarded_sum;
  logic [16:0] saturated_sum;
  logic [16:0] ignored_sum;

  assign discarded_step = 3'(hit_discarded[0]) + 3'(hit_discarded[1]) + 3'(hit_discarded[2]) + 3'(hit_discarded[3]);
  assign saturated_step = 3'(hit_saturated[0]) + 3'(hit_saturated[1]) + 3'(hit_saturated[2]) + 3'(hit_saturated[3]);
  assign ignored_step   = 2'(shot_strobe && !in_accum) + 2'(frame_strobe && !in_accum && !in_sync);

  assign discarded_sum = {1'b0, discarded_count} + {14'd0, discarded_step};
  assign saturated_sum = {1'b0, saturated_count} + {14'd0, saturated_step};
  assign ignored_sum   = {1'b0, ignored_count} + {15'd0, ignored_step};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      discarded_count <= 16'd0;
      saturated_count <= 16'd0;
      ignored_count   <= 16'd0;
      done_count      <= 16'd0;
      skipped_count   <= 16'd0;
    end else begin
      discarded_count <= discarded_sum[16] ? 16'hFFFF : discarded_sum[15:0];
      saturated_count <= saturated_sum[16] ? 16'hFFFF : saturated_sum[15:0];
      ignored_count   <= ignored_sum[16] ? 16'hFFFF : ignored_sum[15:0];
      if (correct_end) begin
        done_count <= done_count + 16'd1;
      end
      if (readout_end && skip_now && !(&skipped_count)) begin
        skipped_count <= skipped_count + 16'd1;
      end
    end
  end

  assign stat_words = {13'd0, phase, skipped_count, done_count, ignored_count, saturated_count, discarded_count};

endmodule
