// ============================================================================
// ring_node.sv: configuration ring node and register copies
// ============================================================================

module ring_node #(
  parameter logic                    IS_TOP     = 1'b0,
  parameter int                      CFG_WORDS  = 2,
  parameter logic [CFG_WORDS*16-1:0] CFG_RESET  = '0,
  parameter logic [CFG_WORDS*16-1:0] CFG_MASK   = {CFG_WORDS{16'h01FF}},
  parameter int                      STAT_WORDS = 6
) (
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [2:0]               node_num,
  input  logic                     in_valid,
  input  logic                     in_start,
  input  logic [7:0]               in_data,
  output logic                     out_valid,
  output logic                     out_start,
  output logic [7:0]               out_data,
  input  logic                     cfg_apply,
  output logic [CFG_WORDS*16-1:0]  cfg_committed,
  input  logic [STAT_WORDS*16-1:0] stat_words,
  input  logic                     commit_allow,
  output logic                     commit_accepted,
  input  logic                     holding_load
);

  // ==========================================================================
  // Packet format and address map
  // ==========================================================================

  localparam logic [1:0] COMMAND_READ   = 2'b00;
  localparam logic [1:0] COMMAND_WRITE  = 2'b01;
  localparam logic [1:0] COMMAND_COMMIT = 2'b10;

  localparam logic [7:0] FLAGS_ADDRESS   = 8'h02;
  localparam logic [7:0] CLEAR_ADDRESS   = 8'h03;
  localparam logic [7:0] STATUS_BASE     = 8'h08;
  localparam logic [7:0] NODE_ID_ADDRESS = 8'h0F;
  localparam logic [7:0] TABLE_BASE      = 8'h20;
  localparam logic [7:0] NODE_ID_TAG     = 8'h48;

  // Words 0 and 1 sit at 0x00 and 0x01, the tables from 0x20 on
  function automatic logic [7:0] word_address(input int index);
    if (index < 2) begin
      return 8'(index);
    end
    return TABLE_BASE + 8'(index - 2);
  endfunction

  // ==========================================================================
  // Core reset in the ring domain
  // ==========================================================================

  logic core_ring_rst_n;
  logic core_ready;

  reset_sync u_core_reset_ring (
    .clk       (ring_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_ring_rst_n)
  );

  // Packet logic reads this flag, never the reset net itself
  always_ff @(posedge ring_clk or negedge core_ring_rst_n) begin
    if (!core_ring_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Input register and framing
  // ==========================================================================

  logic       in_valid_q;
  logic       in_start_q;
  logic [7:0] in_data_q;
  logic       framed;
  logic [1:0] next_index;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid_q <= 1'b0;
      in_start_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      in_start_q <= in_start;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data_q <= in_data;
  end

  logic       byte_taken;
  logic [1:0] byte_index;

  // Bytes outside a packet are dropped, which also realigns after a reset
  assign byte_taken = in_valid_q && (in_start_q || framed);
  assign byte_index = in_start_q ? 2'd0 : next_index;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      framed     <= 1'b0;
      next_index <= 2'd0;
    end else if (byte_taken) begin
      framed     <= (byte_index != 2'd3);
      next_index <= byte_index + 2'd1;
    end else begin
      framed     <= 1'b0;
    end
  end

  logic header_byte;
  logic address_byte;
  logic high_byte;
  logic low_byte;

  assign header_byte  = byte_taken && (byte_index == 2'd0);
  assign address_byte = byte_taken && (byte_index == 2'd1);
  assign high_byte    = byte_taken && (byte_index == 2'd2);
  assign low_byte     = byte_taken && (byte_index == 2'd3);

  // ==========================================================================
  // Header decode
  // ==========================================================================

  logic [1:0] command;
  logic       done_in;
  logic       target_match;
  logic       is_commit;
  logic       flags_address;
  logic       status_address;
  logic       access;

  assign command      = in_data_q[7:6];
  assign done_in      = in_data_q[5];
  assign target_match = (in_data_q[2:0] == node_num);
  assign is_commit    = (command == COMMAND_COMMIT);

  // The address byte is at the input port while the header is decoded
  assign flags_address  = (in_data == FLAGS_ADDRESS) || (in_data == CLEAR_ADDRESS);
  assign status_address = (in_data >= STATUS_BASE) && (in_data < STATUS_BASE + 8'(STAT_WORDS));

  // At the top the return stage answers the flag registers
  assign access = ((command == COMMAND_READ) || (command == COMMAND_WRITE))
               && target_match
               && !done_in
               && !(IS_TOP && flags_address);

  logic commit_copy;
  logic done_out;
  logic in_reset_out;

  assign commit_copy = is_commit && done_in && core_ready;

  always_comb begin
    if (!is_commit) begin
      done_out = done_in || access;
    end else if (IS_TOP) begin
      done_out = commit_allow;
    end else begin
      done_out = commit_copy;
    end
  end

  assign in_reset_out = in_data_q[4] || (access && status_address && !core_ready);

  // ==========================================================================
  // Packet context
  // ==========================================================================

  logic       access_q;
  logic       write_q;
  logic [7:0] address_q;
  logic [7:0] byte_hold;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      access_q <= 1'b0;
    end else if (header_byte) begin
      access_q <= access;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_byte) begin
      write_q <= (command == COMMAND_WRITE);
    end
    if (address_byte) begin
      address_q <= in_data_q;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [CFG_WORDS*16-1:0]  staged;
  logic [STAT_WORDS*16-1:0] status_copy;
  logic [15:0]              read_value;

  always_comb begin
    read_value = 16'h0000;
    for (int index = 0; index < CFG_WORDS; index++) begin
      if (address_q == word_address(index)) begin
        read_value = staged[16*index +: 16];
      end
    end
    for (int index = 0; index < STAT_WORDS; index++) begin
      if (address_q == STATUS_BASE + 8'(index)) begin
        read_value = status_copy[16*index +: 16];
      end
    end
    if (address_q == NODE_ID_ADDRESS) begin
      read_value = {NODE_ID_TAG, 5'b00000, node_num};
    end
  end

  // Hold the low byte of a read, or the high byte of a write
  always_ff @(posedge ring_clk) begin
    if (high_byte) begin
      byte_hold <= write_q ? in_data_q : read_value[7:0];
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [7:0] byte_out;

  always_comb begin
    byte_out = in_data_q;
    if (header_byte) begin
      byte_out = {command, done_out, in_reset_out, in_data_q[3:0]};
    end else if (high_byte && access_q && !write_q) begin
      byte_out = read_value[15:8];
    end else if (low_byte && access_q && !write_q) begin
      byte_out = byte_hold;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= byte_taken;
      out_start <= byte_taken && in_start_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_data <= byte_out;
  end

  // ==========================================================================
  // Commit acceptance
  // ==========================================================================

  if (IS_TOP) begin : g_top_accept
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        commit_accepted <= 1'b0;
      end else begin
        commit_accepted <= header_byte && is_commit && commit_allow;
      end
    end
  end else begin : g_part_accept
    assign commit_accepted = 1'b0;
  end

  // ==========================================================================
  // Staged, holding and committed registers
  // ==========================================================================

  logic                 write_enable;
  logic [CFG_WORDS-1:0] word_write;

  // Bits above the widest stored field go unused at a partition
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]          write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 holding_enable;
  logic                 holding_clk;
  logic                 committed_clk;

  assign write_enable = low_byte && access_q && write_q;
  assign write_data   = {byte_hold, in_data_q};

  always_comb begin
    for (int index = 0; index < CFG_WORDS; index++) begin
      word_write[index] = write_enable && (address_q == word_address(index));
    end
  end

  assign holding_enable = IS_TOP ? holding_load : (header_byte && commit_copy);

  // The gates behind an asynchronous reset also open while it is asserted.
  // A two-state simulator applies such a reset only at an edge, and a closed
  // gate would never give one.
  clock_gate u_holding_gate (
    .clk         (ring_clk),
    .enable      (holding_enable || !core_ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  clock_gate u_committed_gate (
    .clk         (core_clk),
    .enable      (cfg_apply || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  // Reserved bits get no register
  for (genvar bit_index = 0; bit_index < CFG_WORDS*16; bit_index++) begin : g_config_bit
    if (CFG_MASK[bit_index]) begin : g_stored
      logic holding;

      always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
          staged[bit_index] <= CFG_RESET[bit_index];
        end else if (word_write[bit_index/16]) begin
          staged[bit_index] <= write_data[bit_index%16];
        end
      end

      always_ff @(posedge holding_clk or negedge core_ring_rst_n) begin
        if (!core_ring_rst_n) begin
          holding <= CFG_RESET[bit_index];
        end else begin
          holding <= staged[bit_index];
        end
      end

      // Holding is stable whenever cfg_apply is high
      always_ff @(posedge committed_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          cfg_committed[bit_index] <= CFG_RESET[bit_index];
        end else begin
          cfg_committed[bit_index] <= holding;
        end
      end
    end else begin : g_reserved
      assign staged[bit_index]        = 1'b0;
      assign cfg_committed[bit_index] = 1'b0;
    end
  end

  // ==========================================================================
  // Status handshake
  // ==========================================================================

  logic                     status_request;
  logic                     status_acknowledge;
  logic                     request_core;
  logic                     acknowledge_ring;
  logic                     capture_enable;
  logic                     copy_enable;
  logic                     capture_clk;
  logic                     copy_clk;
  logic [STAT_WORDS*16-1:0] status_capture;

  // Core side captures on each new request
  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (status_request),
    .q     (request_core)
  );

  assign capture_enable = request_core ^ status_acknowledge;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= request_core;
    end
  end

  clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    status_capture <= stat_words;
  end

  // Ring side copies once the acknowledge matches the request
  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (core_ring_rst_n),
    .d     (status_acknowledge),
    .q     (acknowledge_ring)
  );

  assign copy_enable = (acknowledge_ring == status_request);

  // The request leaves reset at 1, so the first copy follows a real capture
  always_ff @(posedge ring_clk or negedge core_ring_rst_n) begin
    if (!core_ring_rst_n) begin
      status_request <= 1'b1;
    end else if (copy_enable) begin
      status_request <= !status_request;
    end
  end

  clock_gate u_copy_gate (
    .clk         (ring_clk),
    .enable      (copy_enable || !core_ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge core_ring_rst_n) begin
    if (!core_ring_rst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_capture;
    end
  end

endmodule
