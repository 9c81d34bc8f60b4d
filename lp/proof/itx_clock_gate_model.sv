// ============================================================================
// itx_clock_gate_model.sv
// Formal model of the integrated clock gate
// ============================================================================

// The enable latch and AND are the pattern that the proof script folds into
// a clock enable of every flop behind the gate, cascaded gates included.
module itx_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic en_latched;

  always_latch begin
    if (!clk) begin
      en_latched = en | test_en;
    end
  end

  assign gclk = clk & en_latched;

endmodule
