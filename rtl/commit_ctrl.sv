// ============================================================================
// commit_ctrl.sv: commit request, apply pulse and acknowledge
// ============================================================================

module commit_ctrl (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic commit_request,
  input  logic frame_strobe,
  output logic cfg_apply,
  output logic cfg_apply_top,
  output logic commit_acknowledge
);

  logic request_core;
  logic apply_now;

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (commit_request),
    .q     (request_core)
  );

  // Apply with the frame strobe that strobe_regs sends in the same cycle
  assign apply_now = frame_strobe && (request_core ^ commit_acknowledge);

  // The partitions register cfg_apply once more, so the top node takes it one
  // cycle later to load its committed registers at the same edge
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_apply          <= 1'b0;
      cfg_apply_top      <= 1'b0;
      commit_acknowledge <= 1'b0;
    end else begin
      cfg_apply          <= apply_now;
      cfg_apply_top      <= cfg_apply;
      commit_acknowledge <= commit_acknowledge ^ apply_now;
    end
  end

endmodule
