// ============================================================================
// readout.sv: corrected bin readout, clear behind, partition stream
// ============================================================================

module readout (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Engine
  input  logic [3:0]  pixel_done,

  // SRAM access
  output logic [3:0]  read_enable,
  output logic [8:0]  read_bin,
  input  logic [63:0] read_data,
  output logic [3:0]  clear_enable,
  output logic [8:0]  clear_bin,
  output logic        done,

  // Partition stream
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [15:0] rd_data,
  output logic [1:0]  rd_pixel,
  output logic [8:0]  rd_bin
);

  localparam int DEPTH = 4;

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // A read is issued only when the buffer has room for it and for every
  // read still in flight, so a stall never loses a bin.
  logic [3:0]  corrected;
  logic [10:0] read_count;
  logic [1:0]  read_pixel;
  logic        issue;
  logic        flight_valid [2];
  logic [1:0]  flight_pixel [2];
  logic [8:0]  flight_bin;
  logic [2:0]  buffer_count;
  logic [2:0]  occupancy;

  assign read_pixel = read_count[10:9];
  assign read_bin   = read_count[8:0];
  assign occupancy  = buffer_count + 3'(flight_valid[0]) + 3'(flight_valid[1]);
  assign issue      = corrected[read_pixel] && (occupancy < 3'(DEPTH));

  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      read_enable[pixel] = issue && (read_pixel == 2'(pixel));
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      corrected  <= 4'd0;
      read_count <= 11'd0;
    end else begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        if (pixel_done[pixel]) begin
          corrected[pixel] <= 1'b1;
        end else if (read_enable[pixel] && (&read_bin)) begin
          corrected[pixel] <= 1'b0;
        end
      end
      if (issue) begin
        read_count <= read_count + 11'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clear behind
  // --------------------------------------------------------------------------

  // The zero is written one cycle after the read, because a read and a
  // write of one address at the same edge give no defined data.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flight_valid[0] <= 1'b0;
      flight_valid[1] <= 1'b0;
    end else begin
      flight_valid[0] <= issue;
      flight_valid[1] <= flight_valid[0];
    end
  end

  always_ff @(posedge core_clk) begin
    flight_pixel[0] <= read_pixel;
    flight_pixel[1] <= flight_pixel[0];
    flight_bin      <= read_bin;
  end

  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      clear_enable[pixel] = flight_valid[0] && (flight_pixel[0] == 2'(pixel));
    end
  end

  assign clear_bin = flight_bin;
  assign done      = clear_enable[3] && (&flight_bin);

  // --------------------------------------------------------------------------
  // Buffer
  // --------------------------------------------------------------------------

  logic [15:0] buffer [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        push;
  logic        pop;

  assign push = flight_valid[1];
  assign pop  = (buffer_count != 3'd0) && (!rd_valid || rd_ready);

  always_ff @(posedge core_clk) begin
    if (push) begin
      buffer[write_pointer] <= read_data[flight_pixel[1]*16 +: 16];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      buffer_count  <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + 3'(push) - 3'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Stream register
  // --------------------------------------------------------------------------

  // rd_pixel and rd_bin count the beats. They start at the last position, so
  // the first beat after reset is pixel 0, bin 0.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_valid           <= 1'b0;
      {rd_pixel, rd_bin} <= 11'h7FF;
    end else if (pop) begin
      rd_valid           <= 1'b1;
      {rd_pixel, rd_bin} <= {rd_pixel, rd_bin} + 11'd1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      rd_data <= buffer[read_pointer];
    end
  end

endmodule
