// ============================================================================
// ring_return.sv: ring return stage, commit request and ring flags
// ============================================================================

module ring_return (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       core_rst_n,
  input  logic       test_mode,
  input  logic       node_valid,
  input  logic       node_start,
  input  logic [1:0] node_command,
  input  logic       node_done,
  input  logic       commit_accepted,
  input  logic       in_valid,
  input  logic       in_start,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic       out_start,
  output logic [7:0] out_data,
  output logic       commit_allow,
  output logic       holding_load,
  output logic       commit_request,
  input  logic       commit_acknowledge
);

  localparam logic [1:0] COMMAND_READ   = 2'b00;
  localparam logic [1:0] COMMAND_WRITE  = 2'b01;
  localparam logic [1:0] COMMAND_COMMIT = 2'b10;
  localparam logic [7:0] FLAGS_ADDRESS  = 8'h02;
  localparam logic [7:0] CLEAR_ADDRESS  = 8'h03;

  // ==========================================================================
  // Core reset in the ring domain
  // ==========================================================================

  logic       core_ring_rst_n;
  logic       acknowledge_ring;
  logic       pending;
  logic [4:0] ready_count;

  reset_sync u_core_reset_ring (
    .clk       (ring_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_ring_rst_n)
  );

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (core_ring_rst_n),
    .d     (commit_acknowledge),
    .q     (acknowledge_ring)
  );

  assign pending = commit_request ^ acknowledge_ring;

  // Ring cycles since the core reset ended, up to 16
  always_ff @(posedge ring_clk or negedge core_ring_rst_n) begin
    if (!core_ring_rst_n) begin
      ready_count <= 5'd0;
    end else if (!ready_count[4]) begin
      ready_count <= ready_count + 5'd1;
    end
  end

  // ==========================================================================
  // Return framing
  // ==========================================================================

  logic [1:0] byte_index;
  logic [1:0] next_index;
  logic       header_byte;
  logic       address_byte;
  logic       high_byte;
  logic       low_byte;

  assign byte_index  = in_start ? 2'd0 : next_index;
  assign header_byte  = in_valid && in_start;
  assign address_byte = in_valid && !in_start && (next_index == 2'd1);
  assign high_byte    = in_valid && !in_start && (next_index == 2'd2);
  assign low_byte     = in_valid && !in_start && (next_index == 2'd3);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      next_index <= 2'd0;
    end else if (in_valid) begin
      next_index <= byte_index + 2'd1;
    end
  end

  // ==========================================================================
  // Header decode
  // ==========================================================================

  logic [1:0] command;
  logic       done_in;
  logic       is_commit;
  logic       flags_access;
  logic       in_flight;
  logic       reset_seen;
  logic       commit_load;
  logic       commit_cancel;

  assign command   = in_data[7:6];
  assign done_in   = in_data[5];
  assign is_commit = (command == COMMAND_COMMIT);

  // The top node answers every other access to node 0, so an access to node 0
  // that comes back with done clear is one to RING_FLAGS or FLAG_CLEAR
  assign flags_access = ((command == COMMAND_READ) || (command == COMMAND_WRITE))
                     && (in_data[2:0] == 3'd0)
                     && !done_in;

  assign commit_load   = header_byte && is_commit && in_flight && done_in && !reset_seen;
  assign commit_cancel = header_byte && is_commit && (in_flight ? reset_seen : done_in);

  logic       flags_access_q;
  logic       flags_write_q;
  logic       flags_read_q;
  logic [7:0] address_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      flags_access_q <= 1'b0;
    end else if (header_byte) begin
      flags_access_q <= flags_access;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_byte) begin
      flags_write_q <= (command == COMMAND_WRITE);
      flags_read_q  <= (command == COMMAND_READ);
    end
    if (address_byte) begin
      address_q <= in_data;
    end
  end

  // ==========================================================================
  // Commit state
  // ==========================================================================

  // Set by any core reset and cleared when a commit is accepted
  always_ff @(posedge ring_clk or negedge core_ring_rst_n) begin
    if (!core_ring_rst_n) begin
      reset_seen <= 1'b1;
    end else if (commit_accepted) begin
      reset_seen <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_flight <= 1'b0;
    end else if (commit_accepted) begin
      in_flight <= 1'b1;
    end else if (holding_load || (commit_cancel && in_flight)) begin
      in_flight <= 1'b0;
    end
  end

  // The request toggles after the top holding copy has loaded
  always_ff @(posedge ring_clk or negedge core_ring_rst_n) begin
    if (!core_ring_rst_n) begin
      holding_load   <= 1'b0;
      commit_request <= 1'b0;
    end else begin
      holding_load   <= commit_load;
      commit_request <= commit_request ^ holding_load;
    end
  end

  assign commit_allow = !pending && !in_flight && !holding_load && ready_count[4];

  // ==========================================================================
  // Sticky flags
  // ==========================================================================

  logic refused;
  logic cancelled;
  logic clear_write;
  logic refuse_seen;

  // A commit that leaves the top node with done clear was refused there
  assign refuse_seen = node_valid && node_start && (node_command == COMMAND_COMMIT) && !node_done;
  assign clear_write = low_byte && flags_access_q && flags_write_q && (address_q == CLEAR_ADDRESS);

  // A new event wins over a clear in the same cycle
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      refused   <= 1'b0;
      cancelled <= 1'b0;
    end else begin
      refused   <= refuse_seen || (refused && !(clear_write && in_data[1]));
      cancelled <= commit_cancel || (cancelled && !(clear_write && in_data[2]));
    end
  end

  // ==========================================================================
  // Return register
  // ==========================================================================

  logic [7:0] byte_out;

  always_comb begin
    byte_out = in_data;
    if (header_byte && is_commit) begin
      byte_out = {command, commit_load, in_data[4:0]};
    end else if (header_byte) begin
      byte_out = {command, done_in || flags_access, in_data[4:0]};
    end else if (high_byte && flags_access_q && flags_read_q) begin
      byte_out = 8'h00;
    end else if (low_byte && flags_access_q && flags_read_q) begin
      byte_out = (address_q == FLAGS_ADDRESS) ? {5'b00000, cancelled, refused, pending} : 8'h00;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_start <= in_valid && in_start;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_data <= byte_out;
  end

endmodule
