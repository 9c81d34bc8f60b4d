// ============================================================================
// itx_reset_sync.sv
// Reset synchronizer with scan bypass
// ============================================================================

module itx_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta_q;
  logic sync_q;

  // Asserted at once, released on the second clock edge. These two flops
  // keep their asynchronous clear and stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Scan bypass, so that the reset is controlled from the pin in test. The
  // multiplexer is built from kit cells because a mapped multiplexer may add
  // a consensus term that joins the raw reset to the output with scan_mode
  // held at 0.
  logic scan_mode_n;

  INVx1_ASAP7_75t_L u_bypass_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass_mux (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (scan_mode_n),
    .B2 (sync_q),
    .Y  (rst_n_out)
  );

endmodule
