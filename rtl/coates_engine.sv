// ============================================================================
// coates_engine.sv: pile-up correction engine with background sum
// ============================================================================

module coates_engine #(
  parameter int PIXELS = 4
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // Frame
  input  logic                 start,
  input  logic [16:0]          frame_shots,
  input  logic [PIXELS*16-1:0] pixel_shots,
  input  logic [PIXELS*7-1:0]  pixel_spads,
  input  logic [8:0]           window_first,
  input  logic [8:0]           window_last,
  output logic                 busy,

  // SRAM access
  output logic [PIXELS-1:0]    read_enable,
  output logic [8:0]           read_bin,
  input  logic [PIXELS*16-1:0] read_data,
  output logic [PIXELS-1:0]    write_enable,
  output logic [8:0]           write_bin,
  output logic [15:0]          write_data,

  // Background report, valid with pixel_done
  output logic [PIXELS-1:0]    pixel_done,
  output logic [15:0]          report_rate
);

  localparam int PIXEL_BITS = $clog2(PIXELS);
  localparam int COUNT_BITS = 9 + PIXEL_BITS;
  localparam int DIVIDER_STAGES = 8;

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  logic                  issue_valid;
  logic [COUNT_BITS-1:0] issue_count;
  logic [PIXEL_BITS-1:0] issue_pixel;

  assign issue_pixel = issue_count[COUNT_BITS-1:9];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_valid <= 1'b0;
      issue_count <= '0;
    end else if (start) begin
      issue_valid <= 1'b1;
      issue_count <= '0;
    end else if (issue_valid) begin
      issue_count <= issue_count + 1'b1;
      if (&issue_count) begin
        issue_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      read_enable[pixel] = issue_valid && (issue_pixel == PIXEL_BITS'(pixel));
    end
  end

  assign read_bin = issue_count[8:0];

  // --------------------------------------------------------------------------
  // SRAM latency
  // --------------------------------------------------------------------------

  // The lane registers the read data at the SRAM, so the count arrives two
  // cycles after the read.
  logic                  wait_valid [2];
  logic                  wait_first [2];
  logic [PIXEL_BITS-1:0] wait_pixel [2];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wait_valid[0] <= 1'b0;
      wait_valid[1] <= 1'b0;
    end else begin
      wait_valid[0] <= issue_valid;
      wait_valid[1] <= wait_valid[0];
    end
  end

  always_ff @(posedge core_clk) begin
    wait_first[0] <= (issue_count[8:0] == 9'd0);
    wait_first[1] <= wait_first[0];
    wait_pixel[0] <= issue_pixel;
    wait_pixel[1] <= wait_pixel[0];
  end

  logic        count_valid;
  logic        count_first;
  logic [15:0] count;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= wait_valid[1];
    end
  end

  always_ff @(posedge core_clk) begin
    count_first <= wait_first[1];
    count       <= read_data[wait_pixel[1]*16 +: 16];
  end

  // --------------------------------------------------------------------------
  // Starting denominator
  // --------------------------------------------------------------------------

  // Follows the pixel of the read issue, so the product of a new pixel is
  // ready exactly when its first count reaches the denominator loop.
  logic [15:0] selected_shots;
  logic [15:0] used_shots;
  logic [6:0]  used_spads;
  logic [19:0] product_low;
  logic [18:0] product_high;
  logic [22:0] start_denominator;

  assign selected_shots = pixel_shots[issue_pixel*16 +: 16];

  always_ff @(posedge core_clk) begin
    used_shots        <= (frame_shots < {1'b0, selected_shots}) ? frame_shots[15:0] : selected_shots;
    used_spads        <= pixel_spads[issue_pixel*7 +: 7];
    product_low       <= used_shots * used_spads[3:0];
    product_high      <= used_shots * used_spads[6:4];
    start_denominator <= {3'd0, product_low} + {product_high, 4'd0};
  end

  // --------------------------------------------------------------------------
  // Denominator loop
  // --------------------------------------------------------------------------

  logic [22:0] denominator;
  logic [22:0] denominator_used;
  logic [23:0] remaining;
  logic        count_zero;
  logic        count_covers;

  assign denominator_used = count_first ? start_denominator : denominator;
  assign remaining        = {1'b0, denominator_used} - {8'd0, count};
  assign count_zero       = (count == 16'd0);
  assign count_covers     = remaining[23] || (remaining == 24'd0);

  always_ff @(posedge core_clk) begin
    if (count_valid) begin
      denominator <= remaining[23] ? 23'd0 : remaining[22:0];
    end
  end

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------

  // A zero count, or one that covers the denominator, enters as a division
  // with the quotient 0 or 65535, so no flag has to travel with the pipe.
  logic        divide_valid;
  logic [15:0] divide_remainder;
  logic [22:0] divide_divisor;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      divide_valid <= 1'b0;
    end else begin
      divide_valid <= count_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (count_zero) begin
      divide_remainder <= 16'd0;
      divide_divisor   <= 23'd1;
    end else if (count_covers) begin
      divide_remainder <= 16'hFFFF;
      divide_divisor   <= 23'h010000;
    end else begin
      divide_remainder <= count;
      divide_divisor   <= denominator_used;
    end
  end

  // Two quotient bits per stage, from three trial differences in parallel
  // (2R - D, 4R - D and 4R - 3D), to keep a stage well inside the clock. The
  // remainder starts below 2^16 and at most doubles with each bit, so the
  // early stages keep fewer bits.
  for (genvar stage = 1; stage <= DIVIDER_STAGES; stage++) begin : g_divide
    localparam int WIDTH = (16 + 2 * stage < 23) ? 16 + 2 * stage : 23;

    logic               valid_in;
    logic [22:0]        remainder_in;
    logic [22:0]        divisor_in;
    logic [2*stage-1:0] quotient_next;
    logic [25:0]        quadruple;
    logic [25:0]        less_once;
    logic [25:0]        less_low;
    logic [25:0]        less_high;
    logic               bit_high;
    logic               bit_low;
    logic               valid;
    logic [2*stage-1:0] quotient;

    if (stage == 1) begin : g_input
      assign valid_in      = divide_valid;
      assign remainder_in  = {7'd0, divide_remainder};
      assign divisor_in    = divide_divisor;
      assign quotient_next = {bit_high, bit_low};
    end else begin : g_input
      assign valid_in      = g_divide[stage-1].valid;
      assign remainder_in  = 23'(g_divide[stage-1].g_carry.remainder);
      assign divisor_in    = g_divide[stage-1].g_carry.divisor;
      assign quotient_next = {g_divide[stage-1].quotient, bit_high, bit_low};
    end

    assign quadruple = {1'b0, remainder_in, 2'b00};
    assign less_once = {2'b00, remainder_in, 1'b0} - {3'b000, divisor_in};
    assign less_low  = quadruple - {3'b000, divisor_in};
    assign less_high = quadruple - {2'b00, divisor_in, 1'b0} - {3'b000, divisor_in};
    assign bit_high  = !less_once[25];
    assign bit_low   = bit_high ? !less_high[25] : !less_low[25];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= valid_in;
      end
    end

    always_ff @(posedge core_clk) begin
      quotient <= quotient_next;
    end

    if (stage < DIVIDER_STAGES) begin : g_carry
      logic [WIDTH-1:0] remainder;
      logic [22:0]      divisor;
      logic [WIDTH-1:0] remainder_next;

      always_comb begin
        if (bit_high) begin
          remainder_next = WIDTH'(bit_low ? less_high : {less_once[24:0], 1'b0});
        end else begin
          remainder_next = WIDTH'(bit_low ? less_low : quadruple);
        end
      end

      always_ff @(posedge core_clk) begin
        remainder <= remainder_next;
        divisor   <= divisor_in;
      end
    end else begin : g_last
      logic unused_remainder;
      assign unused_remainder = ^{quadruple, less_once[24:0], less_low[24:0], less_high[24:0]};
    end
  end

  logic        quotient_valid;
  logic [15:0] quotient;

  assign quotient_valid = g_divide[DIVIDER_STAGES].valid;
  assign quotient       = g_divide[DIVIDER_STAGES].quotient;

  // --------------------------------------------------------------------------
  // Logarithm
  // --------------------------------------------------------------------------

  // -ln(1 - q/65536) = s*ln2 - ln(m/65536), with x = 65536 - q normalized to
  // m = x << s, and ln(m/65536) from the table with linear interpolation.
  // Bit 0 of m is always 0, because only x = 65536 needs no shift, so it is
  // not kept.
  logic [16:0] complement;
  logic [4:0]  normal_shift;
  logic [14:0] normal;

  assign complement = (quotient == 16'd0) ? 17'h10000 : {1'b0, -quotient};

  always_comb begin
    normal_shift = 5'd16;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (complement[bit_index]) begin
        normal_shift = 5'(16 - bit_index);
      end
    end
  end

  assign normal = 15'((complement[15:0] << normal_shift) >> 1);

  // Normalize
  logic        normal_valid;
  logic [14:0] mantissa;
  logic [4:0]  octave;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= quotient_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    mantissa <= normal;
    octave   <= normal_shift;
  end

  // Table lookup
  logic        lookup_valid;
  logic [17:0] table_base;
  logic [10:0] table_step;
  logic [7:0]  table_fraction;
  logic [4:0]  lookup_octave;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= normal_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    {table_base, table_step} <= log_entry(mantissa[14:8]);
    table_fraction           <= mantissa[7:0];
    lookup_octave            <= octave;
  end

  // Interpolation
  logic        interpolate_valid;
  logic [10:0] interpolation;
  logic [17:0] interpolate_base;
  logic [4:0]  interpolate_octave;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      interpolate_valid <= 1'b0;
    end else begin
      interpolate_valid <= lookup_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    interpolation      <= 11'(({8'd0, table_step} * {11'd0, table_fraction}) >> 8);
    interpolate_base   <= table_base;
    interpolate_octave <= lookup_octave;
  end

  // Rate: (s * 181704 - L + 4) >> 3, saturated, where 181704 is ln2 * 2^18
  logic [21:0] octave_log;
  logic [21:0] rounded_log;
  logic [18:0] scaled_log;
  logic [15:0] rate;

  assign octave_log  = {17'd0, interpolate_octave} * 22'd181704;
  assign rounded_log = octave_log + 22'd4 - {4'd0, interpolate_base} - {11'd0, interpolation};
  assign scaled_log  = 19'(rounded_log >> 3);
  assign rate        = (scaled_log[18:16] != 3'd0) ? 16'hFFFF : scaled_log[15:0];

  // --------------------------------------------------------------------------
  // Write back
  // --------------------------------------------------------------------------

  logic                  write_valid;
  logic [COUNT_BITS-1:0] write_count;
  logic [PIXEL_BITS-1:0] write_pixel;
  logic                  last_write;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= interpolate_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    write_data <= rate;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_count <= '0;
    end else if (write_valid) begin
      write_count <= write_count + 1'b1;
    end
  end

  assign write_pixel = write_count[COUNT_BITS-1:9];
  assign write_bin   = write_count[8:0];
  assign last_write  = write_valid && (&write_count);

  always_comb begin
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      write_enable[pixel] = write_valid && (write_pixel == PIXEL_BITS'(pixel));
    end
  end

  // --------------------------------------------------------------------------
  // Background sum
  // --------------------------------------------------------------------------

  // Taken at the start, after the commit of the closing strobe has applied.
  // Commits are far more than six cycles apart, so no later one can land
  // before it.
  logic [8:0]  background_first;
  logic [8:0]  background_last;
  logic        in_window;
  logic [16:0] background_total;
  logic [15:0] background_next;
  logic [15:0] background;

  always_ff @(posedge core_clk) begin
    if (start) begin
      background_first <= window_first;
      background_last  <= window_last;
    end
  end

  assign in_window        = (write_bin >= background_first) && (write_bin <= background_last);
  assign background_total = {1'b0, background} + (in_window ? {1'b0, write_data} : 17'd0);
  assign background_next  = background_total[16] ? 16'hFFFF : background_total[15:0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      background <= 16'd0;
    end else if (write_valid) begin
      background <= (write_bin == 9'd511) ? 16'd0 : background_next;
    end
  end

  assign pixel_done  = write_enable & {PIXELS{write_bin == 9'd511}};
  assign report_rate = background_next;

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (last_write) begin
      busy <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Logarithm table
  // --------------------------------------------------------------------------

  // Generated with python3 from T[k] = floor(ln(1 + k/128) * 2^18 + 0.5).
  // Entry k holds {T[k], T[k+1] - T[k]}.
  function automatic logic [28:0] log_entry(input logic [6:0] index);
    case (index)
      7'd0:   log_entry = {18'd0,      11'd2040};
      7'd1:   log_entry = {18'd2040,   11'd2024};
      7'd2:   log_entry = {18'd4064,   11'd2009};
      7'd3:   log_entry = {18'd6073,   11'd1994};
      7'd4:   log_entry = {18'd8067,   11'd1978};
      7'd5:   log_entry = {18'd10045,  11'd1964};
      7'd6:   log_entry = {18'd12009,  11'd1949};
      7'd7:   log_entry = {18'd13958,  11'd1934};
      7'd8:   log_entry = {18'd15892,  11'd1921};
      7'd9:   log_entry = {18'd17813,  11'd1906};
      7'd10:  log_entry = {18'd19719,  11'd1893};
      7'd11:  log_entry = {18'd21612,  11'd1879};
      7'd12:  log_entry = {18'd23491,  11'd1866};
      7'd13:  log_entry = {18'd25357,  11'd1853};
      7'd14:  log_entry = {18'd27210,  11'd1839};
      7'd15:  log_entry = {18'd29049,  11'd1827};
      7'd16:  log_entry = {18'd30876,  11'd1814};
      7'd17:  log_entry = {18'd32690,  11'd1802};
      7'd18:  log_entry = {18'd34492,  11'd1789};
      7'd19:  log_entry = {18'd36281,  11'd1778};
      7'd20:  log_entry = {18'd38059,  11'd1765};
      7'd21:  log_entry = {18'd39824,  11'd1753};
      7'd22:  log_entry = {18'd41577,  11'd1742};
      7'd23:  log_entry = {18'd43319,  11'd1731};
      7'd24:  log_entry = {18'd45050,  11'd1718};
      7'd25:  log_entry = {18'd46768,  11'd1708};
      7'd26:  log_entry = {18'd48476,  11'd1697};
      7'd27:  log_entry = {18'd50173,  11'd1686};
      7'd28:  log_entry = {18'd51859,  11'd1675};
      7'd29:  log_entry = {18'd53534,  11'd1664};
      7'd30:  log_entry = {18'd55198,  11'd1654};
      7'd31:  log_entry = {18'd56852,  11'd1644};
      7'd32:  log_entry = {18'd58496,  11'd1633};
      7'd33:  log_entry = {18'd60129,  11'd1623};
      7'd34:  log_entry = {18'd61752,  11'd1613};
      7'd35:  log_entry = {18'd63365,  11'd1604};
      7'd36:  log_entry = {18'd64969,  11'd1593};
      7'd37:  log_entry = {18'd66562,  11'd1584};
      7'd38:  log_entry = {18'd68146,  11'd1575};
      7'd39:  log_entry = {18'd69721,  11'd1565};
      7'd40:  log_entry = {18'd71286,  11'd1556};
      7'd41:  log_entry = {18'd72842,  11'd1546};
      7'd42:  log_entry = {18'd74388,  11'd1538};
      7'd43:  log_entry = {18'd75926,  11'd1528};
      7'd44:  log_entry = {18'd77454,  11'd1520};
      7'd45:  log_entry = {18'd78974,  11'd1511};
      7'd46:  log_entry = {18'd80485,  11'd1502};
      7'd47:  log_entry = {18'd81987,  11'd1494};
      7'd48:  log_entry = {18'd83481,  11'd1485};
      7'd49:  log_entry = {18'd84966,  11'd1477};
      7'd50:  log_entry = {18'd86443,  11'd1468};
      7'd51:  log_entry = {18'd87911,  11'd1461};
      7'd52:  log_entry = {18'd89372,  11'd1452};
      7'd53:  log_entry = {18'd90824,  11'd1445};
      7'd54:  log_entry = {18'd92269,  11'd1436};
      7'd55:  log_entry = {18'd93705,  11'd1428};
      7'd56:  log_entry = {18'd95133,  11'd1421};
      7'd57:  log_entry = {18'd96554,  11'd1414};
      7'd58:  log_entry = {18'd97968,  11'd1405};
      7'd59:  log_entry = {18'd99373,  11'd1398};
      7'd60:  log_entry = {18'd100771, 11'd1391};
      7'd61:  log_entry = {18'd102162, 11'd1383};
      7'd62:  log_entry = {18'd103545, 11'd1376};
      7'd63:  log_entry = {18'd104921, 11'd1369};
      7'd64:  log_entry = {18'd106290, 11'd1362};
      7'd65:  log_entry = {18'd107652, 11'd1355};
      7'd66:  log_entry = {18'd109007, 11'd1348};
      7'd67:  log_entry = {18'd110355, 11'd1340};
      7'd68:  log_entry = {18'd111695, 11'd1335};
      7'd69:  log_entry = {18'd113030, 11'd1327};
      7'd70:  log_entry = {18'd114357, 11'd1320};
      7'd71:  log_entry = {18'd115677, 11'd1314};
      7'd72:  log_entry = {18'd116991, 11'd1308};
      7'd73:  log_entry = {18'd118299, 11'd1301};
      7'd74:  log_entry = {18'd119600, 11'd1294};
      7'd75:  log_entry = {18'd120894, 11'd1289};
      7'd76:  log_entry = {18'd122183, 11'd1282};
      7'd77:  log_entry = {18'd123465, 11'd1275};
      7'd78:  log_entry = {18'd124740, 11'd1270};
      7'd79:  log_entry = {18'd126010, 11'd1263};
      7'd80:  log_entry = {18'd127273, 11'd1257};
      7'd81:  log_entry = {18'd128530, 11'd1252};
      7'd82:  log_entry = {18'd129782, 11'd1245};
      7'd83:  log_entry = {18'd131027, 11'd1239};
      7'd84:  log_entry = {18'd132266, 11'd1234};
      7'd85:  log_entry = {18'd133500, 11'd1228};
      7'd86:  log_entry = {18'd134728, 11'd1222};
      7'd87:  log_entry = {18'd135950, 11'd1216};
      7'd88:  log_entry = {18'd137166, 11'd1211};
      7'd89:  log_entry = {18'd138377, 11'd1205};
      7'd90:  log_entry = {18'd139582, 11'd1200};
      7'd91:  log_entry = {18'd140782, 11'd1194};
      7'd92:  log_entry = {18'd141976, 11'd1189};
      7'd93:  log_entry = {18'd143165, 11'd1184};
      7'd94:  log_entry = {18'd144349, 11'd1178};
      7'd95:  log_entry = {18'd145527, 11'd1173};
      7'd96:  log_entry = {18'd146700, 11'd1168};
      7'd97:  log_entry = {18'd147868, 11'd1162};
      7'd98:  log_entry = {18'd149030, 11'd1157};
      7'd99:  log_entry = {18'd150187, 11'd1153};
      7'd100: log_entry = {18'd151340, 11'd1147};
      7'd101: log_entry = {18'd152487, 11'd1142};
      7'd102: log_entry = {18'd153629, 11'd1138};
      7'd103: log_entry = {18'd154767, 11'd1132};
      7'd104: log_entry = {18'd155899, 11'd1127};
      7'd105: log_entry = {18'd157026, 11'd1123};
      7'd106: log_entry = {18'd158149, 11'd1118};
      7'd107: log_entry = {18'd159267, 11'd1113};
      7'd108: log_entry = {18'd160380, 11'd1109};
      7'd109: log_entry = {18'd161489, 11'd1103};
      7'd110: log_entry = {18'd162592, 11'd1099};
      7'd111: log_entry = {18'd163691, 11'd1095};
      7'd112: log_entry = {18'd164786, 11'd1090};
      7'd113: log_entry = {18'd165876, 11'd1085};
      7'd114: log_entry = {18'd166961, 11'd1081};
      7'd115: log_entry = {18'd168042, 11'd1077};
      7'd116: log_entry = {18'd169119, 11'd1072};
      7'd117: log_entry = {18'd170191, 11'd1068};
      7'd118: log_entry = {18'd171259, 11'd1063};
      7'd119: log_entry = {18'd172322, 11'd1060};
      7'd120: log_entry = {18'd173382, 11'd1055};
      7'd121: log_entry = {18'd174437, 11'd1050};
      7'd122: log_entry = {18'd175487, 11'd1047};
      7'd123: log_entry = {18'd176534, 11'd1042};
      7'd124: log_entry = {18'd177576, 11'd1038};
      7'd125: log_entry = {18'd178614, 11'd1034};
      7'd126: log_entry = {18'd179648, 11'd1030};
      7'd127: log_entry = {18'd180678, 11'd1026};
      default: log_entry = {18'd0,      11'd0};
    endcase
  endfunction

endmodule
