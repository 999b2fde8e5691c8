// ============================================================================
// exposure_ctrl.sv: background filter and attenuation code per channel
// ============================================================================

module exposure_ctrl (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [3:0]   bg_valid,
  input  logic [7:0]   bg_pixel,
  input  logic [63:0]  bg_rate,
  input  logic [15:0]  bg_high,
  input  logic [15:0]  bg_low,
  input  logic [111:0] spads_table,
  input  logic [255:0] shots_table,
  output logic         exp_valid,
  output logic [3:0]   exp_pixel,
  output logic [15:0]  exp_shots,
  output logic [3:0]   exp_atten,
  output logic [3:0]   fp_valid,
  output logic [7:0]   fp_pixel,
  output logic [63:0]  fp_shots,
  output logic [27:0]  fp_spads,
  output logic [15:0]  exp_count
);

  // ==========================================================================
  // Report registers next to each partition
  // ==========================================================================

  // Each partition's two engines finish their pixels together and report on
  // consecutive cycles, so every partition keeps a queue of two reports.
  logic [3:0]  report_pending;
  logic [7:0]  report_pixel;
  logic [63:0] report_rate;
  logic [3:0]  report_taken;
  logic [3:0]  second_pending;
  logic [7:0]  second_pixel;
  logic [63:0] second_rate;

  for (genvar part = 0; part < 4; part++) begin : g_report
    logic head_free;
    logic head_refill;

    assign head_free   = !report_pending[part] || (report_taken[part] && !second_pending[part]);
    assign head_refill = report_taken[part] && second_pending[part];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        report_pending[part] <= 1'b0;
        second_pending[part] <= 1'b0;
      end else begin
        report_pending[part] <= head_refill || bg_valid[part] || (report_pending[part] && !report_taken[part]);
        second_pending[part] <= head_free ? 1'b0 : (head_refill ? bg_valid[part] : (second_pending[part] || bg_valid[part]));
      end
    end

    always_ff @(posedge core_clk) begin
      if (head_refill) begin
        report_pixel[2*part +: 2]  <= second_pixel[2*part +: 2];
        report_rate[16*part +: 16] <= second_rate[16*part +: 16];
      end else if (head_free && bg_valid[part]) begin
        report_pixel[2*part +: 2]  <= bg_pixel[2*part +: 2];
        report_rate[16*part +: 16] <= bg_rate[16*part +: 16];
      end
    end

    always_ff @(posedge core_clk) begin
      if (bg_valid[part] && !head_free) begin
        second_pixel[2*part +: 2]  <= bg_pixel[2*part +: 2];
        second_rate[16*part +: 16] <= bg_rate[16*part +: 16];
      end
    end
  end

  // ==========================================================================
  // Stage 1: lowest channel first, read its state
  // ==========================================================================

  logic [1:0] selected_part;
  logic [3:0] selected_channel;

  always_comb begin
    selected_part = 2'd0;
    for (int part = 3; part >= 0; part--) begin
      if (report_pending[part]) begin
        selected_part = 2'(part);
      end
    end
  end

  assign report_taken     = report_pending & (4'b0001 << selected_part);
  assign selected_channel = {selected_part, report_pixel[2*selected_part +: 2]};

  // A channel reports once per walk of its pixel, 512 cycles, so its state
  // is written back long before the next read
  logic [15:0] filtered [16];
  logic [3:0]  code [16];

  logic        read_valid;
  logic [3:0]  read_channel;
  logic [15:0] read_rate;
  logic [15:0] read_filtered;
  logic [3:0]  read_code;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= |report_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    if (|report_pending) begin
      read_channel  <= selected_channel;
      read_rate     <= report_rate[16*selected_part +: 16];
      read_filtered <= filtered[selected_channel];
      read_code     <= code[selected_channel];
    end
  end

  // ==========================================================================
  // Stage 2: filter
  // ==========================================================================

  logic signed [16:0] difference;
  logic [15:0]        filter_step;
  logic [15:0]        filter_next;

  // The new value lies between the old one and the report, so 16 bits hold it
  assign difference  = $signed({1'b0, read_rate}) - $signed({1'b0, read_filtered});
  assign filter_step = 16'(difference >>> 2);
  assign filter_next = read_filtered + filter_step;

  logic        filter_valid;
  logic [3:0]  filter_channel;
  logic [15:0] filter_value;
  logic [3:0]  filter_code;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_valid) begin
      filter_channel <= read_channel;
      filter_value   <= filter_next;
      filter_code    <= read_code;
    end
  end

  // ==========================================================================
  // Stage 3: hysteresis
  // ==========================================================================

  logic [3:0] code_next;

  always_comb begin
    code_next = filter_code;
    if ((filter_value > bg_high) && (filter_code != 4'd15)) begin
      code_next = filter_code + 4'd1;
    end else if ((filter_value < bg_low) && (filter_code != 4'd0)) begin
      code_next = filter_code - 4'd1;
    end
  end

  logic       code_valid;
  logic [3:0] code_channel;
  logic [3:0] code_value;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= filter_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (filter_valid) begin
      code_channel <= filter_channel;
      code_value   <= code_next;
    end
  end

  // Channel state
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int channel = 0; channel < 16; channel++) begin
        filtered[channel] <= 16'h0000;
        code[channel]     <= 4'd0;
      end
    end else begin
      if (filter_valid) begin
        filtered[filter_channel] <= filter_value;
      end
      if (filter_valid) begin
        code[filter_channel] <= code_next;
      end
    end
  end

  // ==========================================================================
  // Stage 4: table lookup, exposure port and shared frame parameters
  // ==========================================================================

  // Reset updates for channels 0 to 15 with code 0
  logic       init_active;
  logic [3:0] init_channel;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      init_active  <= 1'b1;
      init_channel <= 4'd0;
    end else if (init_active) begin
      init_active  <= (init_channel != 4'd15);
      init_channel <= init_channel + 4'd1;
    end
  end

  logic       update_valid;
  logic [3:0] update_channel;
  logic [3:0] update_code;
  logic [6:0] update_spads;

  // No report arrives during the reset updates, which end within the
  // partitions' CLEAR phase
  assign update_valid   = init_active || code_valid;
  assign update_channel = init_active ? init_channel : code_channel;
  assign update_code    = init_active ? 4'd0 : code_value;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      exp_valid    <= 1'b0;
      exp_pixel    <= 4'd0;
      exp_shots    <= 16'h0000;
      exp_atten    <= 4'd0;
      update_spads <= 7'd0;
    end else begin
      exp_valid <= update_valid;
      if (update_valid) begin
        exp_pixel    <= update_channel;
        exp_shots    <= shots_table[16*update_code +: 16];
        exp_atten    <= update_code;
        update_spads <= spads_table[7*update_code +: 7];
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      exp_count <= 16'h0000;
    end else if (exp_valid) begin
      exp_count <= exp_count + 16'h0001;
    end
  end

  // ==========================================================================
  // Frame parameter registers next to each partition
  // ==========================================================================

  for (genvar part = 0; part < 4; part++) begin : g_frame_parameters
    logic part_update;

    assign part_update = exp_valid && (exp_pixel[3:2] == 2'(part));

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        fp_valid[part] <= 1'b0;
      end else begin
        fp_valid[part] <= part_update;
      end
    end

    always_ff @(posedge core_clk) begin
      if (part_update) begin
        fp_pixel[2*part +: 2]   <= exp_pixel[1:0];
        fp_shots[16*part +: 16] <= exp_shots;
        fp_spads[7*part +: 7]   <= update_spads;
      end
    end
  end

endmodule
