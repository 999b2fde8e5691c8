// ============================================================================
// strobe_regs.sv: shot and frame strobe registers at the pins
// ============================================================================

module strobe_regs (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic shot_strobe,
  input  logic frame_strobe,
  output logic shot_strobe_q,
  output logic frame_strobe_q
);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shot_strobe_q  <= 1'b0;
      frame_strobe_q <= 1'b0;
    end else begin
      shot_strobe_q  <= shot_strobe;
      frame_strobe_q <= frame_strobe;
    end
  end

endmodule
