// ============================================================================
// avs3_itx.sv
// AVS3 inverse transform block top
// ============================================================================

module avs3_itx #(
  parameter int LANES = 24
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [63:0] coef_data,
  input  logic        coef_last,
  input  logic [16:0] coef_desc,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  itx_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  itx_reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // --------------------------------------------------------------------------
  // Stall copies, one for each region
  // --------------------------------------------------------------------------
  logic stall_in;
  logic stall_col;
  logic stall_mem;
  logic stall_row;
  logic stall_out;

  itx_stall u_stall_in (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .stall_q   (stall_in)
  );

  itx_stall u_stall_col (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .stall_q   (stall_col)
  );

  itx_stall u_stall_mem (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .stall_q   (stall_mem)
  );

  itx_stall u_stall_row (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .stall_q   (stall_row)
  );

  itx_stall u_stall_out (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .stall_q   (stall_out)
  );

  // --------------------------------------------------------------------------
  // Registers and counters
  // --------------------------------------------------------------------------
  logic       core_cfg_valid;
  logic [4:0] core_cfg;
  logic       ev_tu_in;
  logic       ev_beat_in;
  logic       ev_beat_out;
  logic       ev_parity_err;
  logic       ev_len_err;
  logic       busy;

  itx_regs u_regs (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_sync_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_cfg_valid (core_cfg_valid),
    .core_cfg       (core_cfg),
    .ev_tu_in       (ev_tu_in),
    .ev_beat_in     (ev_beat_in),
    .ev_beat_out    (ev_beat_out),
    .ev_stall       (stall_out),
    .busy           (busy),
    .ev_parity_err  (ev_parity_err),
    .ev_len_err     (ev_len_err)
  );

  // --------------------------------------------------------------------------
  // Input stage
  // --------------------------------------------------------------------------
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [4:0]  beat_row;
  logic [2:0]  beat_strip;
  logic        beat_buf;
  logic [2:0]  tu_log2_w;
  logic [2:0]  tu_log2_h;
  logic [1:0]  tu_kernel_h;
  logic [1:0]  tu_kernel_v;
  logic        tu_sec_h;
  logic        tu_sec_v;
  logic        tu_bd10;
  logic [1:0]  strip_release;
  logic        col_issue;
  logic        row_issue;

  itx_in #(
    .LANES (LANES)
  ) u_in (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .stall_q         (stall_in),
    .scan_en         (scan_en),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_data       (coef_data),
    .coef_last       (coef_last),
    .coef_desc       (coef_desc),
    .cfg_valid       (core_cfg_valid),
    .cfg             (core_cfg),
    .strip_release   (strip_release),
    .col_issue       (col_issue),
    .row_issue       (row_issue),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_row        (beat_row),
    .beat_strip      (beat_strip),
    .beat_buf        (beat_buf),
    .tu_log2_w       (tu_log2_w),
    .tu_log2_h       (tu_log2_h),
    .tu_kernel_h     (tu_kernel_h),
    .tu_kernel_v     (tu_kernel_v),
    .tu_sec_h        (tu_sec_h),
    .tu_sec_v        (tu_sec_v),
    .tu_bd10         (tu_bd10),
    .ev_tu_in        (ev_tu_in),
    .ev_beat_in      (ev_beat_in),
    .ev_parity_err   (ev_parity_err),
    .ev_len_err      (ev_len_err)
  );

  // --------------------------------------------------------------------------
  // Secondary transform
  // --------------------------------------------------------------------------
  logic        col_we;
  logic        col_buf;
  logic [1:0]  col_index;
  logic [63:0] col_data;

  itx_sec u_sec (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .stall_q    (stall_col),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_row   (beat_row),
    .beat_strip (beat_strip),
    .beat_buf   (beat_buf),
    .tu_sec_h   (tu_sec_h),
    .tu_sec_v   (tu_sec_v),
    .col_we     (col_we),
    .col_buf    (col_buf),
    .col_index  (col_index),
    .col_data   (col_data)
  );

  // --------------------------------------------------------------------------
  // Strip buffers
  // --------------------------------------------------------------------------
  logic            sb_rd_buf;
  logic [4:0]      sb_rd_row;
  logic [63:0]     sb_rd_data;
  logic [1:0]      strip_valid;
  logic [1:0][5:0] rows_ready;
  logic [1:0][2:0] strip_log2_w;
  logic [1:0][2:0] strip_log2_h;
  logic [1:0][1:0] strip_kernel_h;
  logic [1:0][1:0] strip_kernel_v;
  logic [1:0]      strip_bd10;
  logic [1:0][2:0] strip_index;

  itx_strip_buf u_strip_buf (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .stall_q        (stall_col),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_row       (beat_row),
    .beat_strip     (beat_strip),
    .beat_buf       (beat_buf),
    .tu_log2_w      (tu_log2_w),
    .tu_log2_h      (tu_log2_h),
    .tu_kernel_h    (tu_kernel_h),
    .tu_kernel_v    (tu_kernel_v),
    .tu_bd10        (tu_bd10),
    .col_we         (col_we),
    .col_buf        (col_buf),
    .col_index      (col_index),
    .col_data       (col_data),
    .release_buf    (strip_release),
    .rd_buf         (sb_rd_buf),
    .rd_row         (sb_rd_row),
    .rd_data        (sb_rd_data),
    .strip_valid    (strip_valid),
    .rows_ready     (rows_ready),
    .strip_log2_w   (strip_log2_w),
    .strip_log2_h   (strip_log2_h),
    .strip_kernel_h (strip_kernel_h),
    .strip_kernel_v (strip_kernel_v),
    .strip_bd10     (strip_bd10),
    .strip_index    (strip_index)
  );

  // --------------------------------------------------------------------------
  // Column engine
  // --------------------------------------------------------------------------
  logic            tu_req;
  logic [8:0]      tu_words;
  logic [2:0]      col_log2_w;
  logic [2:0]      col_log2_h;
  logic [1:0]      col_kernel_h;
  logic            col_bd10;
  logic            tu_gnt;
  logic            gnt_bank;
  logic [7:0]      gnt_base;
  logic [2:0]      gnt_rot;
  logic            gnt_ovl;
  logic            ovl_open;
  logic [5:0]      ovl_pairs;
  logic            col_idle;
  logic [1:0]      pend_bank;
  logic            col_hold;
  logic            col_granted;
  logic [1:0]      wr_due;
  logic [1:0]      wr_en;
  logic            wr_bank;
  logic [1:0][7:0] wr_addr;
  logic [1:0][63:0] wr_data;
  logic [1:0]      rd_en;
  logic            rd_bank;

  itx_col_eng #(
    .LANES (LANES)
  ) u_col_eng (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .stall_q        (stall_col),
    .scan_en        (scan_en),
    .strip_valid    (strip_valid),
    .rows_ready     (rows_ready),
    .strip_log2_w   (strip_log2_w),
    .strip_log2_h   (strip_log2_h),
    .strip_kernel_h (strip_kernel_h),
    .strip_kernel_v (strip_kernel_v),
    .strip_bd10     (strip_bd10),
    .strip_index    (strip_index),
    .rd_buf         (sb_rd_buf),
    .rd_row         (sb_rd_row),
    .rd_data        (sb_rd_data),
    .release_buf    (strip_release),
    .tu_req         (tu_req),
    .tu_words       (tu_words),
    .tu_log2_w      (col_log2_w),
    .tu_log2_h      (col_log2_h),
    .tu_kernel_h    (col_kernel_h),
    .tu_bd10        (col_bd10),
    .tu_gnt         (tu_gnt),
    .gnt_bank       (gnt_bank),
    .gnt_base       (gnt_base),
    .gnt_rot        (gnt_rot),
    .gnt_ovl        (gnt_ovl),
    .ovl_open       (ovl_open),
    .ovl_pairs      (ovl_pairs),
    .col_idle       (col_idle),
    .pend_bank      (pend_bank),
    .col_hold       (col_hold),
    .col_granted    (col_granted),
    .wr_due         (wr_due),
    .wr_en          (wr_en),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .row_rd_en      (rd_en),
    .row_rd_bank    (rd_bank),
    .col_issue      (col_issue)
  );

  // --------------------------------------------------------------------------
  // Transpose buffer
  // --------------------------------------------------------------------------
  logic             row_tu_valid;
  logic [2:0]       row_log2_w;
  logic [2:0]       row_log2_h;
  logic [1:0]       row_kernel_h;
  logic             row_bd10;
  logic [7:0]       row_base;
  logic             row_bank;
  logic [2:0]       row_rot;
  logic [5:0]       row_pair;
  logic             row_tu_pop;
  logic             row_tu_done;
  logic [1:0][7:0]  rd_addr;
  logic [1:0][63:0] rd_word;

  itx_tbuf u_tbuf (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .stall_q      (stall_mem),
    .scan_en      (scan_en),
    .tu_req       (tu_req),
    .tu_words     (tu_words),
    .tu_log2_w    (col_log2_w),
    .tu_log2_h    (col_log2_h),
    .tu_kernel_h  (col_kernel_h),
    .tu_bd10      (col_bd10),
    .tu_gnt       (tu_gnt),
    .gnt_bank     (gnt_bank),
    .gnt_base     (gnt_base),
    .gnt_rot      (gnt_rot),
    .gnt_ovl      (gnt_ovl),
    .ovl_open     (ovl_open),
    .ovl_pairs    (ovl_pairs),
    .col_idle     (col_idle),
    .pend_bank    (pend_bank),
    .col_granted  (col_granted),
    .col_issue    (col_issue),
    .wr_due       (wr_due),
    .col_hold     (col_hold),
    .wr_en        (wr_en),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .row_tu_valid (row_tu_valid),
    .row_log2_w   (row_log2_w),
    .row_log2_h   (row_log2_h),
    .row_kernel_h (row_kernel_h),
    .row_bd10     (row_bd10),
    .row_base     (row_base),
    .row_bank     (row_bank),
    .row_rot      (row_rot),
    .row_tu_pop   (row_tu_pop),
    .row_tu_done  (row_tu_done),
    .rd_en        (rd_en),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_word      (rd_word),
    .row_pair     (row_pair)
  );

  // --------------------------------------------------------------------------
  // Row engine
  // --------------------------------------------------------------------------
  logic                          grp_done;
  logic signed [LANES-1:0][26:0] grp_acc;
  logic [2:0]                    grp_beats;
  logic                          grp_tu_last;
  logic                          grp_bd10;
  logic                          grp_sec4;

  itx_row_eng #(
    .LANES (LANES)
  ) u_row_eng (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .stall_q      (stall_row),
    .scan_en      (scan_en),
    .row_tu_valid (row_tu_valid),
    .row_log2_w   (row_log2_w),
    .row_log2_h   (row_log2_h),
    .row_kernel_h (row_kernel_h),
    .row_bd10     (row_bd10),
    .row_base     (row_base),
    .row_bank     (row_bank),
    .row_rot      (row_rot),
    .row_tu_pop   (row_tu_pop),
    .row_tu_done  (row_tu_done),
    .rd_en        (rd_en),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_word      (rd_word),
    .row_pair     (row_pair),
    .grp_done     (grp_done),
    .grp_acc      (grp_acc),
    .grp_beats    (grp_beats),
    .grp_tu_last  (grp_tu_last),
    .grp_bd10     (grp_bd10),
    .grp_sec4     (grp_sec4),
    .row_issue    (row_issue)
  );

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------
  itx_out #(
    .LANES (LANES)
  ) u_out (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .stall_q     (stall_out),
    .scan_en     (scan_en),
    .grp_done    (grp_done),
    .grp_acc     (grp_acc),
    .grp_beats   (grp_beats),
    .grp_tu_last (grp_tu_last),
    .grp_bd10    (grp_bd10),
    .grp_sec4    (grp_sec4),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .tu_in       (ev_tu_in),
    .busy        (busy),
    .ev_beat_out (ev_beat_out)
  );

  // --------------------------------------------------------------------------
  // Scan chains are stitched after placement
  // --------------------------------------------------------------------------
  assign scan_out = 16'd0;

endmodule
