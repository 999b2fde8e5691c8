// ============================================================================
// stream_merge.sv: joins four partition streams into 64-bit beats
// ============================================================================

module stream_merge (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [3:0]  rd_valid,
  output logic [3:0]  rd_ready,
  input  logic [63:0] rd_data,
  input  logic [1:0]  rd_pixel,
  input  logic [8:0]  rd_bin,
  output logic        hist_tvalid,
  input  logic        hist_tready,
  output logic [63:0] hist_tdata,
  output logic [10:0] hist_tuser,
  output logic        hist_tlast,
  output logic [15:0] frames_out
);

  // ==========================================================================
  // Register slice next to each partition
  // ==========================================================================

  logic [3:0]  lane_valid;
  logic        lane_ready;
  logic [63:0] lane_data;
  logic [10:0] lane_position;

  // Lanes run in lock step, so pixel and bin come from partition 0 alone
  stream_slice #(
    .WIDTH (27)
  ) u_slice0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_valid  (rd_valid[0]),
    .in_ready  (rd_ready[0]),
    .in_data   ({rd_pixel, rd_bin, rd_data[15:0]}),
    .out_valid (lane_valid[0]),
    .out_ready (lane_ready),
    .out_data  ({lane_position, lane_data[15:0]})
  );

  for (genvar lane = 1; lane < 4; lane++) begin : g_lane
    stream_slice #(
      .WIDTH (16)
    ) u_slice (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .in_valid  (rd_valid[lane]),
      .in_ready  (rd_ready[lane]),
      .in_data   (rd_data[16*lane +: 16]),
      .out_valid (lane_valid[lane]),
      .out_ready (lane_ready),
      .out_data  (lane_data[16*lane +: 16])
    );
  end

  // ==========================================================================
  // Join and port skid buffer
  // ==========================================================================

  logic beat_valid;
  logic beat_ready;
  logic beat_last;

  assign beat_valid = &lane_valid;
  assign lane_ready = beat_valid && beat_ready;
  assign beat_last  = (lane_position == {2'd3, 9'd511});

  stream_slice #(
    .WIDTH (76)
  ) u_port (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   ({beat_last, lane_position, lane_data}),
    .out_valid (hist_tvalid),
    .out_ready (hist_tready),
    .out_data  ({hist_tlast, hist_tuser, hist_tdata})
  );

  // ==========================================================================
  // Frame counter
  // ==========================================================================

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frames_out <= 16'h0000;
    end else if (hist_tvalid && hist_tready && hist_tlast) begin
      frames_out <= frames_out + 16'h0001;
    end
  end

endmodule
