// ============================================================================
// itx_sync.sv
// Two-stage synchronizer for one bit
// ============================================================================

module itx_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta_q;
  logic sync_q;

  // The reset is synchronous because the flops are scan flops. It clears
  // both stages, so q reads 0 for two cycles after the release whatever d is.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= d;
      sync_q <= meta_q;
    end
  end

  assign q = sync_q;

endmodule
