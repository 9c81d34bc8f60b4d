// ============================================================================
// itx_clock_gate_ideal.sv
// Latch and AND model of the clock gate for proofs
// ============================================================================

module itx_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic open_q;

  always_latch begin
    if (!clk) begin
      open_q = en | test_en;
    end
  end

  assign gclk = clk & open_q;

endmodule
