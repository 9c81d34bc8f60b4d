// ============================================================================
// itx_stall.sv
// Registered stall from the residual handshake
// ============================================================================

module itx_stall (
  input  logic clk,
  input  logic rst_n,
  input  logic res_valid,
  input  logic res_ready,
  output logic stall_q
);

  // Each instance is one copy of the same logical register. The attribute
  // stops synthesis from joining the copies, which sit in separate regions.
  (* keep = "true" *) logic stall_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_reg <= 1'b0;
    end else begin
      stall_reg <= res_valid & ~res_ready;
    end
  end

  assign stall_q = stall_reg & rst_n;

endmodule
