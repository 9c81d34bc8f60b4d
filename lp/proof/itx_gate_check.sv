// ============================================================================
// itx_gate_check.sv
// Column engine register holds under the new gate enables
// ============================================================================

module itx_gate_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [4:0]  beat_row,
  input  logic [2:0]  beat_strip,
  input  logic        beat_buf,
  input  logic [2:0]  tu_log2_w,
  input  logic [2:0]  tu_log2_h,
  input  logic [1:0]  tu_kernel_h,
  input  logic [1:0]  tu_kernel_v,
  input  logic        tu_bd10,
  input  logic        col_we,
  input  logic        col_buf,
  input  logic [1:0]  col_index,
  input  logic [63:0] col_data,
  input  logic        tu_gnt,
  input  logic        gnt_bank,
  input  logic [7:0]  gnt_base,
  input  logic        col_hold
);

  localparam int ROWS = 6;

  // --------------------------------------------------------------------------
  // Release 1.1 units
  // --------------------------------------------------------------------------
  logic            rd_buf;
  logic [4:0]      rd_row;
  logic [63:0]     rd_data;
  logic [1:0]      release_buf;
  logic [1:0]      strip_valid;
  logic [1:0][5:0] rows_ready;
  logic [1:0][2:0] strip_log2_w;
  logic [1:0][2:0] strip_log2_h;
  logic [1:0][1:0] strip_kernel_h;
  logic [1:0][1:0] strip_kernel_v;
  logic [1:0]      strip_bd10;
  logic [1:0][2:0] strip_index;

  itx_strip_buf u_strip_buf (
    .clk            (clk),
    .rst_n          (rst_n),
    .stall_q        (stall),
    .scan_en        (1'b0),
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
    .release_buf    (release_buf),
    .rd_buf         (rd_buf),
    .rd_row         (rd_row),
    .rd_data        (rd_data),
    .strip_valid    (strip_valid),
    .rows_ready     (rows_ready),
    .strip_log2_w   (strip_log2_w),
    .strip_log2_h   (strip_log2_h),
    .strip_kernel_h (strip_kernel_h),
    .strip_kernel_v (strip_kernel_v),
    .strip_bd10     (strip_bd10),
    .strip_index    (strip_index)
  );

  logic             tu_req;
  logic [8:0]       tu_words;
  logic [2:0]       col_log2_w;
  logic [2:0]       col_log2_h;
  logic [1:0]       col_kernel_h;
  logic             col_bd10;
  logic             col_idle;
  logic [1:0]       pend_bank;
  logic [1:0]       wr_en;
  logic             wr_bank;
  logic [1:0][7:0]  wr_addr;
  logic [1:0][63:0] wr_data;
  logic             col_issue;

  itx_col_eng #(
    .LANES (4 * ROWS)
  ) u_col_eng (
    .clk            (clk),
    .rst_n          (rst_n),
    .stall_q        (stall),
    .scan_en        (1'b0),
    .strip_valid    (strip_valid),
    .rows_ready     (rows_ready),
    .strip_log2_w   (strip_log2_w),
    .strip_log2_h   (strip_log2_h),
    .strip_kernel_h (strip_kernel_h),
    .strip_kernel_v (strip_kernel_v),
    .strip_bd10     (strip_bd10),
    .strip_index    (strip_index),
    .rd_buf         (rd_buf),
    .rd_row         (rd_row),
    .rd_data        (rd_data),
    .release_buf    (release_buf),
    .tu_req         (tu_req),
    .tu_words       (tu_words),
    .tu_log2_w      (col_log2_w),
    .tu_log2_h      (col_log2_h),
    .tu_kernel_h    (col_kernel_h),
    .tu_bd10        (col_bd10),
    .tu_gnt         (tu_gnt),
    .gnt_bank       (gnt_bank),
    .gnt_base       (gnt_base),
    .col_idle       (col_idle),
    .pend_bank      (pend_bank),
    .col_hold       (col_hold),
    .col_granted    (),
    .wr_due         (),
    .wr_en          (wr_en),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .col_issue      (col_issue)
  );

  // --------------------------------------------------------------------------
  // Start from reset
  // --------------------------------------------------------------------------
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Enables of release 1.5
  // --------------------------------------------------------------------------
  // The engine's own gate ticks on every edge that is not stalled and on
  // every reset edge.
  logic tick;
  logic rd_written;
  logic bc_written_q;
  logic bc_en;
  logic pr_en_q;

  assign tick = ~stall | ~rst_n;

  assign rd_written = (beat_valid & (beat_buf == rd_buf) & (beat_row == rd_row) & (rd_row >= 5'd4)) |
                      (col_we & (col_buf == rd_buf) & (rd_row < 5'd4));

`ifdef FAULT
  assign bc_en = u_col_eng.iss_valid_q;
`else
  assign bc_en = u_col_eng.iss_valid_q | bc_written_q;
`endif

  always_ff @(posedge clk) begin
    if (tick) begin
      bc_written_q <= rd_written | ~rst_n;
      pr_en_q      <= bc_en | ~rst_n;
    end
  end

  // --------------------------------------------------------------------------
  // Register groups and their next values
  // --------------------------------------------------------------------------
  // p_prod_q is compared through its operands. A ghost register takes
  // a_x_q and a_mag_q on every edge that loads p_prod_q, so equal operands
  // mean an equal product. The solver is never asked to match two
  // multipliers, because a bounded run that did so stalled at step 4.
  typedef struct packed {
    logic                 first;
    logic                 last;
    logic [3:0][15:0]     x;
    logic [ROWS-1:0]      sign;
    logic [ROWS-1:0][6:0] mag;
    logic [6:0]           n0;
    logic [2:0]           lw;
    logic [2:0]           lh;
    logic [2:0]           strip;
    logic                 bank;
    logic [7:0]           base;
  } bc_group_t;

  typedef struct packed {
    logic                 first;
    logic                 last;
    logic [ROWS-1:0]      sign;
    logic [6:0]           n0;
    logic [2:0]           lw;
    logic [2:0]           lh;
    logic [2:0]           strip;
    logic                 bank;
    logic [7:0]           base;
  } pr_group_t;

  typedef struct packed {
    logic [3:0][15:0]     x;
    logic [ROWS-1:0][6:0] mag;
  } operands_t;

  bc_group_t bc_now;
  bc_group_t bc_next;
  pr_group_t pr_now;
  pr_group_t pr_next;
  operands_t operands;
  operands_t operands_q;

  assign bc_now  = '{u_col_eng.a_first_q, u_col_eng.a_last_q, u_col_eng.a_x_q, u_col_eng.a_sign_q,
                     u_col_eng.a_mag_q, u_col_eng.a_n0_q, u_col_eng.a_lw_q, u_col_eng.a_lh_q,
                     u_col_eng.a_strip_q, u_col_eng.a_bank_q, u_col_eng.a_base_q};
  assign bc_next = '{u_col_eng.iss_first_q, u_col_eng.iss_last_q, rd_data, u_col_eng.ent_sign,
                     u_col_eng.ent_mag, u_col_eng.iss_n0_q, u_col_eng.iss_lw_q, u_col_eng.iss_lh_q,
                     u_col_eng.iss_strip_q, u_col_eng.iss_bank_q, u_col_eng.iss_base_q};
  assign pr_now  = '{u_col_eng.p_first_q, u_col_eng.p_last_q, u_col_eng.p_sign_q, u_col_eng.p_n0_q,
                     u_col_eng.p_lw_q, u_col_eng.p_lh_q, u_col_eng.p_strip_q, u_col_eng.p_bank_q,
                     u_col_eng.p_base_q};
  assign pr_next = '{u_col_eng.a_first_q, u_col_eng.a_last_q, u_col_eng.a_sign_q, u_col_eng.a_n0_q,
                     u_col_eng.a_lw_q, u_col_eng.a_lh_q, u_col_eng.a_strip_q, u_col_eng.a_bank_q,
                     u_col_eng.a_base_q};
  assign operands = '{u_col_eng.a_x_q, u_col_eng.a_mag_q};

  always_ff @(posedge clk) begin
    if (tick) begin
      operands_q <= operands;
    end
  end

  // --------------------------------------------------------------------------
  // Gate closed on a clocked edge
  // --------------------------------------------------------------------------
  logic                       bc_closed_q = 1'b0;
  logic                       pr_closed_q = 1'b0;
  bc_group_t                  bc_last_q;
  pr_group_t                  pr_last_q;
  operands_t                  operands_last_q;

  always_ff @(posedge clk) begin
    bc_closed_q     <= tick & ~(bc_en | ~rst_n);
    pr_closed_q     <= tick & ~(pr_en_q | ~rst_n);
    bc_last_q       <= bc_now;
    pr_last_q       <= pr_now;
    operands_last_q <= operands_q;
  end

  // --------------------------------------------------------------------------
  // Rule and lemmas
  // --------------------------------------------------------------------------
  // Every lemma holds from the first edge after reset on. NO_LEMMAS leaves
  // the rule alone, for the bounded runs on a bad enable.
  always_comb begin
    if (started_q) begin
`ifdef GROUP_BC
      if (bc_closed_q) begin
        bc_holds : assert (bc_now == bc_last_q);
      end
`endif
`ifdef GROUP_PR
      if (pr_closed_q) begin
        pr_holds : assert ({pr_now, operands_q} == {pr_last_q, operands_last_q});
      end
`endif
`ifndef NO_LEMMAS
      if (!bc_en) begin
        bc_settled : assert (bc_now == bc_next);
      end
`ifdef GROUP_PR
      if (!pr_en_q) begin
        pr_settled       : assert (pr_now == pr_next);
        operands_settled : assert (operands == operands_q);
      end
`endif
`endif
    end
  end

endmodule
