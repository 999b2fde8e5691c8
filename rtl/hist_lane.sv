// ============================================================================
// hist_lane.sv: pixel hit pipe with forwarding and SRAM ports
// ============================================================================

module hist_lane (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Pixel port
  input  logic        pix_valid,
  input  logic [8:0]  pix_bin,
  output logic        pix_ready,

  // Sequencer
  input  logic        accum_next,
  input  logic        window,
  output logic        hit_discarded,
  output logic        hit_saturated,

  // Engine, readout and clearing pass
  input  logic        access_read,
  input  logic [8:0]  access_read_bin,
  input  logic        access_write,
  input  logic [8:0]  access_write_bin,
  input  logic [15:0] access_write_data,
  output logic [15:0] read_data,

  // SRAM
  output logic        sram_read_enable,
  output logic [8:0]  sram_read_address,
  input  logic [15:0] sram_read_data,
  output logic        sram_write_enable,
  output logic [8:0]  sram_write_address,
  output logic [15:0] sram_write_data
);

  // --------------------------------------------------------------------------
  // Stage 1: port register
  // --------------------------------------------------------------------------

  logic       hit_valid_1;
  logic [8:0] hit_bin_1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pix_ready   <= 1'b0;
      hit_valid_1 <= 1'b0;
    end else begin
      pix_ready   <= 1'b1;
      hit_valid_1 <= pix_valid && pix_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    hit_bin_1 <= pix_bin;
  end

  // --------------------------------------------------------------------------
  // Stage 2: read
  // --------------------------------------------------------------------------

  // The shot window of this hit is known only in stage 3, so the read goes
  // out for every hit that could still enter the histogram.
  logic       lane_read;
  logic       hit_valid_2;
  logic [8:0] hit_bin_2;

  assign lane_read         = hit_valid_1 && accum_next;
  assign sram_read_enable  = lane_read || access_read;
  assign sram_read_address = access_read ? access_read_bin : hit_bin_1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hit_valid_2 <= 1'b0;
    end else begin
      hit_valid_2 <= hit_valid_1;
    end
  end

  always_ff @(posedge core_clk) begin
    hit_bin_2 <= hit_bin_1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: window and read data
  // --------------------------------------------------------------------------

  logic       hit_valid_3;
  logic [8:0] hit_bin_3;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hit_valid_3   <= 1'b0;
      hit_discarded <= 1'b0;
    end else begin
      hit_valid_3   <= hit_valid_2 && window;
      hit_discarded <= hit_valid_2 && !window;
    end
  end

  always_ff @(posedge core_clk) begin
    hit_bin_3 <= hit_bin_2;
    read_data <= sram_read_data;
  end

  // --------------------------------------------------------------------------
  // Stage 4: increment with forwarding
  // --------------------------------------------------------------------------

  // The history holds the hits that entered stage 4 one, two and three
  // cycles earlier. It shifts every cycle, so an idle cycle ages it too.
  logic        result_valid;
  logic [8:0]  result_bin;
  logic [15:0] result_count;
  logic        older_valid;
  logic [8:0]  older_bin;
  logic [15:0] older_count;
  logic        oldest_valid;
  logic [8:0]  oldest_bin;
  logic [15:0] oldest_count;
  logic [15:0] base_count;
  logic        bin_full;

  always_comb begin
    if (result_valid && (result_bin == hit_bin_3)) begin
      base_count = result_count;
    end else if (older_valid && (older_bin == hit_bin_3)) begin
      base_count = older_count;
    end else if (oldest_valid && (oldest_bin == hit_bin_3)) begin
      base_count = oldest_count;
    end else begin
      base_count = read_data;
    end
  end

  assign bin_full = &base_count;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_valid  <= 1'b0;
      older_valid   <= 1'b0;
      oldest_valid  <= 1'b0;
      hit_saturated <= 1'b0;
    end else begin
      result_valid  <= hit_valid_3;
      older_valid   <= result_valid;
      oldest_valid  <= older_valid;
      hit_saturated <= hit_valid_3 && bin_full;
    end
  end

  always_ff @(posedge core_clk) begin
    result_bin   <= hit_bin_3;
    result_count <= bin_full ? base_count : base_count + 16'd1;
    older_bin    <= result_bin;
    older_count  <= result_count;
    oldest_bin   <= older_bin;
    oldest_count <= older_count;
  end

  // --------------------------------------------------------------------------
  // Stage 5: write
  // --------------------------------------------------------------------------

  assign sram_write_enable  = result_valid || access_write;
  assign sram_write_address = access_write ? access_write_bin : result_bin;
  assign sram_write_data    = access_write ? access_write_data : result_count;

endmodule
