// ============================================================================
// hist_top.sv: histogrammer top with four partitions
// ============================================================================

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
  // Top registers
  // ==========================================================================

  // Words: BG_HIGH, BG_LOW, SPADS[0..15], SHOTS[0..15]
  localparam int TOP_WORDS  = 34;
  localparam int SPADS_WORD = 2;
  localparam int SHOTS_WORD = 18;

  function automatic logic [TOP_WORDS*16-1:0] top_reset();
    logic [TOP_WORDS*16-1:0] value;
    value        = '0;
    value[15:0]  = 16'h2000;
    value[31:16] = 16'h0800;
    for (int code = 0; code < 16; code++) begin
      value[16*(SPADS_WORD+code) +: 16] = 16'(64 - 4*code);
      value[16*(SHOTS_WORD+code) +: 16] = 16'd1000;
    end
    return value;
  endfunction

  function automatic logic [TOP_WORDS*16-1:0] top_mask();
    logic [TOP_WORDS*16-1:0] value;
    value = '1;
    for (int code = 0; code < 16; code++) begin
      value[16*(SPADS_WORD+code) +: 16] = 16'h007F;
    end
    return value;
  endfunction

  // ==========================================================================
  // Resets and strobes
  // ==========================================================================

  logic core_sync_rst_n;
  logic ring_sync_rst_n;

  // Both go to the partitions as they are, so all leave reset together
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_sync_rst_n)
  );

  logic shot_strobe_q;
  logic frame_strobe_q;

  strobe_regs u_strobes (
    .core_clk       (core_clk),
    .core_rst_n     (core_sync_rst_n),
    .shot_strobe    (shot_strobe),
    .frame_strobe   (frame_strobe),
    .shot_strobe_q  (shot_strobe_q),
    .frame_strobe_q (frame_strobe_q)
  );

  // ==========================================================================
  // Configuration ring
  // ==========================================================================

  logic [4:0]  ring_valid;
  logic [4:0]  ring_start;
  logic [39:0] ring_data;

  logic                    cfg_apply;
  logic                    cfg_apply_top;
  logic                    commit_allow;
  logic                    commit_accepted;
  logic                    holding_load;
  logic                    commit_request;
  logic                    commit_acknowledge;
  logic [15:0]             frames_out;
  logic [15:0]             exp_count;

  // Bits 15:7 of the SPADS words are reserved and read as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_WORDS*16-1:0] top_config;
  /* verilator lint_on UNUSEDSIGNAL */

  ring_node #(
    .IS_TOP     (1'b1),
    .CFG_WORDS  (TOP_WORDS),
    .CFG_RESET  (top_reset()),
    .CFG_MASK   (top_mask()),
    .STAT_WORDS (2)
  ) u_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_sync_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_sync_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .node_num        (3'd0),
    .in_valid        (ring_in_valid),
    .in_start        (ring_in_start),
    .in_data         (ring_in_data),
    .out_valid       (ring_valid[0]),
    .out_start       (ring_start[0]),
    .out_data        (ring_data[7:0]),
    .cfg_apply       (cfg_apply_top),
    .cfg_committed   (top_config),
    .stat_words      ({exp_count, frames_out}),
    .commit_allow    (commit_allow),
    .commit_accepted (commit_accepted),
    .holding_load    (holding_load)
  );

  ring_return u_return (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_sync_rst_n),
    .core_rst_n         (core_sync_rst_n),
    .test_mode          (test_mode),
    .node_valid         (ring_valid[0]),
    .node_start         (ring_start[0]),
    .node_command       (ring_data[7:6]),
    .node_done          (ring_data[5]),
    .commit_accepted    (commit_accepted),
    .in_valid           (ring_valid[4]),
    .in_start           (ring_start[4]),
    .in_data            (ring_data[39:32]),
    .out_valid          (ring_out_valid),
    .out_start          (ring_out_start),
    .out_data           (ring_out_data),
    .commit_allow       (commit_allow),
    .holding_load       (holding_load),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge)
  );

  commit_ctrl u_commit (
    .core_clk           (core_clk),
    .core_rst_n         (core_sync_rst_n),
    .commit_request     (commit_request),
    .frame_strobe       (frame_strobe),
    .cfg_apply          (cfg_apply),
    .cfg_apply_top      (cfg_apply_top),
    .commit_acknowledge (commit_acknowledge)
  );

  // ==========================================================================
  // Exposure control
  // ==========================================================================

  logic [3:0]   bg_valid;
  logic [7:0]   bg_pixel;
  logic [63:0]  bg_rate;
  logic [3:0]   fp_valid;
  logic [7:0]   fp_pixel;
  logic [63:0]  fp_shots;
  logic [27:0]  fp_spads;
  logic [111:0] spads_table;
  logic [255:0] shots_table;

  for (genvar code = 0; code < 16; code++) begin : g_table
    assign spads_table[7*code +: 7]   = top_config[16*(SPADS_WORD+code) +: 7];
    assign shots_table[16*code +: 16] = top_config[16*(SHOTS_WORD+code) +: 16];
  end

  exposure_ctrl u_exposure (
    .core_clk    (core_clk),
    .core_rst_n  (core_sync_rst_n),
    .bg_valid    (bg_valid),
    .bg_pixel    (bg_pixel),
    .bg_rate     (bg_rate),
    .bg_high     (top_config[15:0]),
    .bg_low      (top_config[31:16]),
    .spads_table (spads_table),
    .shots_table (shots_table),
    .exp_valid   (exp_valid),
    .exp_pixel   (exp_pixel),
    .exp_shots   (exp_shots),
    .exp_atten   (exp_atten),
    .fp_valid    (fp_valid),
    .fp_pixel    (fp_pixel),
    .fp_shots    (fp_shots),
    .fp_spads    (fp_spads),
    .exp_count   (exp_count)
  );

  // ==========================================================================
  // Histogram stream
  // ==========================================================================

  logic [3:0]  rd_valid;
  logic [3:0]  rd_ready;
  logic [63:0] rd_data;
  logic [1:0]  rd_pixel;
  logic [8:0]  rd_bin;

  stream_merge u_merge (
    .core_clk    (core_clk),
    .core_rst_n  (core_sync_rst_n),
    .rd_valid    (rd_valid),
    .rd_ready    (rd_ready),
    .rd_data     (rd_data),
    .rd_pixel    (rd_pixel),
    .rd_bin      (rd_bin),
    .hist_tvalid (hist_tvalid),
    .hist_tready (hist_tready),
    .hist_tdata  (hist_tdata),
    .hist_tuser  (hist_tuser),
    .hist_tlast  (hist_tlast),
    .frames_out  (frames_out)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // Chains are stitched in layout with the top segment ahead of partition 0,
  // and the last partition's outputs reach scan_out only then
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] part_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 9'h000;

  // Partitions run in lock step, so the beat takes pixel and bin from
  // partition 0 alone
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  part_pixel;
  logic [35:0] part_bin;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rd_pixel = part_pixel[1:0];
  assign rd_bin   = part_bin[8:0];

  hist_part u_part0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_sync_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .node_id        (2'd0),
    .pix_valid      (pix_valid[3:0]),
    .pix_bin        (pix_bin[35:0]),
    .pix_ready      (pix_ready[3:0]),
    .shot_strobe    (shot_strobe_q),
    .frame_strobe   (frame_strobe_q),
    .cfg_apply      (cfg_apply),
    .rd_valid       (rd_valid[0]),
    .rd_ready       (rd_ready[0]),
    .rd_data        (rd_data[15:0]),
    .rd_pixel       (part_pixel[1:0]),
    .rd_bin         (part_bin[8:0]),
    .bg_valid       (bg_valid[0]),
    .bg_pixel       (bg_pixel[1:0]),
    .bg_rate        (bg_rate[15:0]),
    .fp_valid       (fp_valid[0]),
    .fp_pixel       (fp_pixel[1:0]),
    .fp_shots       (fp_shots[15:0]),
    .fp_spads       (fp_spads[6:0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_start  (ring_start[0]),
    .ring_in_data   (ring_data[7:0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_start (ring_start[1]),
    .ring_out_data  (ring_data[15:8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (part_scan_out[8:0])
  );

  hist_part u_part1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_sync_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .node_id        (2'd1),
    .pix_valid      (pix_valid[7:4]),
    .pix_bin        (pix_bin[71:36]),
    .pix_ready      (pix_ready[7:4]),
    .shot_strobe    (shot_strobe_q),
    .frame_strobe   (frame_strobe_q),
    .cfg_apply      (cfg_apply),
    .rd_valid       (rd_valid[1]),
    .rd_ready       (rd_ready[1]),
    .rd_data        (rd_data[31:16]),
    .rd_pixel       (part_pixel[3:2]),
    .rd_bin         (part_bin[17:9]),
    .bg_valid       (bg_valid[1]),
    .bg_pixel       (bg_pixel[3:2]),
    .bg_rate        (bg_rate[31:16]),
    .fp_valid       (fp_valid[1]),
    .fp_pixel       (fp_pixel[3:2]),
    .fp_shots       (fp_shots[31:16]),
    .fp_spads       (fp_spads[13:7]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_start  (ring_start[1]),
    .ring_in_data   (ring_data[15:8]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_start (ring_start[2]),
    .ring_out_data  (ring_data[23:16]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (part_scan_out[8:0]),
    .scan_out       (part_scan_out[17:9])
  );

  hist_part u_part2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_sync_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .node_id        (2'd2),
    .pix_valid      (pix_valid[11:8]),
    .pix_bin        (pix_bin[107:72]),
    .pix_ready      (pix_ready[11:8]),
    .shot_strobe    (shot_strobe_q),
    .frame_strobe   (frame_strobe_q),
    .cfg_apply      (cfg_apply),
    .rd_valid       (rd_valid[2]),
    .rd_ready       (rd_ready[2]),
    .rd_data        (rd_data[47:32]),
    .rd_pixel       (part_pixel[5:4]),
    .rd_bin         (part_bin[26:18]),
    .bg_valid       (bg_valid[2]),
    .bg_pixel       (bg_pixel[5:4]),
    .bg_rate        (bg_rate[47:32]),
    .fp_valid       (fp_valid[2]),
    .fp_pixel       (fp_pixel[5:4]),
    .fp_shots       (fp_shots[47:32]),
    .fp_spads       (fp_spads[20:14]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_start  (ring_start[2]),
    .ring_in_data   (ring_data[23:16]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_start (ring_start[3]),
    .ring_out_data  (ring_data[31:24]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (part_scan_out[17:9]),
    .scan_out       (part_scan_out[26:18])
  );

  hist_part u_part3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_sync_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .node_id        (2'd3),
    .pix_valid      (pix_valid[15:12]),
    .pix_bin        (pix_bin[143:108]),
    .pix_ready      (pix_ready[15:12]),
    .shot_strobe    (shot_strobe_q),
    .frame_strobe   (frame_strobe_q),
    .cfg_apply      (cfg_apply),
    .rd_valid       (rd_valid[3]),
    .rd_ready       (rd_ready[3]),
    .rd_data        (rd_data[63:48]),
    .rd_pixel       (part_pixel[7:6]),
    .rd_bin         (part_bin[35:27]),
    .bg_valid       (bg_valid[3]),
    .bg_pixel       (bg_pixel[7:6]),
    .bg_rate        (bg_rate[63:48]),
    .fp_valid       (fp_valid[3]),
    .fp_pixel       (fp_pixel[7:6]),
    .fp_shots       (fp_shots[63:48]),
    .fp_spads       (fp_spads[27:21]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_start  (ring_start[3]),
    .ring_in_data   (ring_data[31:24]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_start (ring_start[4]),
    .ring_out_data  (ring_data[39:32]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (part_scan_out[26:18]),
    .scan_out       (part_scan_out[35:27])
  );

endmodule
