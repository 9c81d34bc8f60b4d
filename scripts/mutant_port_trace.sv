// ============================================================================
// mutant_port_trace.sv
// Output ports of the block at every clock edge
// ============================================================================

// Bound into avs3_itx by scripts/mutant_trace.py, never part of a bench.
// Each core_clk edge writes coef_ready and the residual port, each cfg_clk
// edge the register port, with the reset levels in front.
module mutant_port_trace (
  input logic        core_clk,
  input logic        cfg_clk,
  input logic        core_rst_n,
  input logic        cfg_rst_n,
  input logic        coef_ready,
  input logic        res_valid,
  input logic        res_ready,
  input logic [63:0] res_data,
  input logic        res_last,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic [15:0] scan_out
);

  int file = 0;

  initial begin
    string name;
    if ($value$plusargs("trace_file=%s", name))
      file = $fopen(name, "w");
  end

  always @(posedge core_clk)
    if (file != 0)
      $fwrite(file, "c %0t %b%b %b %b%b %h %h\n", $time, core_rst_n, coef_ready, res_valid, res_ready,
              res_last, res_data, scan_out);

  always @(posedge cfg_clk)
    if (file != 0)
      $fwrite(file, "g %0t %b %b %h\n", $time, cfg_rst_n, reg_ack, reg_rdata);

endmodule

bind avs3_itx mutant_port_trace u_port_trace (.*);
