// ============================================================================
// avs3_itx_top.v
// The block alone, every port brought out
// ============================================================================

module avs3_itx_top (
  input         cfg_clk,
  input         cfg_rst_n,
  input         coef_last,
  output        coef_ready,
  input         coef_valid,
  input         core_clk,
  input         core_rst_n,
  output        reg_ack,
  input         reg_req,
  input         reg_we,
  output        res_last,
  input         res_ready,
  output        res_valid,
  input         scan_en,
  input         scan_mode,
  input  [63:0] coef_data,
  input  [16:0] coef_desc,
  input  [5:0]  reg_addr,
  output [31:0] reg_rdata,
  input  [31:0] reg_wdata,
  output [63:0] res_data,
  input  [15:0] scan_in,
  output [15:0] scan_out
);

  avs3_itx u_block (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .coef_last  (coef_last),
    .coef_ready (coef_ready),
    .coef_valid (coef_valid),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_ack    (reg_ack),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .res_last   (res_last),
    .res_ready  (res_ready),
    .res_valid  (res_valid),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .coef_data  (coef_data),
    .coef_desc  (coef_desc),
    .reg_addr   (reg_addr),
    .reg_rdata  (reg_rdata),
    .reg_wdata  (reg_wdata),
    .res_data   (res_data),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
