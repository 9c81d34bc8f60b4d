// ============================================================================
// itx_col_eng.sv
// Column engine of the inverse transform
// ============================================================================

module itx_col_eng #(
  parameter int LANES = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  stall_q,
  input  logic                  scan_en,

  input  logic [1:0]            strip_valid,
  input  logic [1:0][5:0]       rows_ready,
  input  logic [1:0][2:0]       strip_log2_w,
  input  logic [1:0][2:0]       strip_log2_h,
  input  logic [1:0][1:0]       strip_kernel_h,
  input  logic [1:0][1:0]       strip_kernel_v,
  input  logic [1:0]            strip_bd10,
  input  logic [1:0][2:0]       strip_index,
  output logic                  rd_buf,
  output logic [4:0]            rd_row,
  input  logic [63:0]           rd_data,
  output logic [1:0]            release_buf,

  output logic                  tu_req,
  output logic [8:0]            tu_words,
  output logic [2:0]            tu_log2_w,
  output logic [2:0]            tu_log2_h,
  output logic [1:0]            tu_kernel_h,
  output logic                  tu_bd10,
  input  logic                  tu_gnt,
  input  logic                  gnt_bank,
  input  logic [7:0]            gnt_base,
  input  logic [2:0]            gnt_rot,
  input  logic                  gnt_ovl,
  input  logic                  ovl_open,
  input  logic [5:0]            ovl_pairs,
  output logic                  col_idle,
  output logic [1:0]            pend_bank,
  input  logic                  col_hold,
  output logic                  col_granted,
  output logic [1:0]            wr_due,

  output logic [1:0]            wr_en,
  output logic                  wr_bank,
  output logic [1:0][7:0]       wr_addr,
  output logic [1:0][63:0]      wr_data,
  input  logic [1:0]            row_rd_en,
  input  logic                  row_rd_bank,

  output logic                  col_issue
);

  localparam int ROWS   = LANES / 4;
  localparam int DRAINS = (ROWS + 1) / 2;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  logic gclk;
  logic acc_clk;
  logic wb_clk;
  logic p_valid_q;
  logic c_done_q;

  itx_clock_gate u_cg (
    .clk     (clk),
    .en      (~stall_q | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  itx_clock_gate u_cg_acc (
    .clk     (clk),
    .en      ((p_valid_q & ~stall_q) | ~rst_n),
    .test_en (scan_en),
    .gclk    (acc_clk)
  );

  itx_clock_gate u_cg_wb (
    .clk     (clk),
    .en      ((c_done_q & ~stall_q) | ~rst_n),
    .test_en (scan_en),
    .gclk    (wb_clk)
  );

  // --------------------------------------------------------------------------
  // Strip in work
  // --------------------------------------------------------------------------
  logic       cur_q;
  logic [4:0] k_q;
  logic [6:0] n0_q;
  logic       granted_q;
  logic       bank_q;
  logic [7:0] base_q;
  logic [2:0] rot_q;
  logic       ovl_tu_q;

  logic [2:0] lw;
  logic [2:0] lh;
  logic [2:0] lwc;
  logic [2:0] lhc;
  logic [4:0] k_last;
  logic [7:0] height;
  logic       strip_first;
  logic       strip_last;
  logic       group_last;
  logic       k_end;
  logic       tu_wait;
  logic       issue;
  logic       bank;
  logic [7:0] base;
  logic [2:0] rot;
  logic       ovl_tu;
  logic [5:0] pair_last;
  logic [5:0] pair_need;
  logic       ovl_wait;

  assign lw  = strip_log2_w[cur_q];
  assign lh  = strip_log2_h[cur_q];
  assign lwc = (lw == 3'd6) ? 3'd5 : lw;
  assign lhc = (lh == 3'd6) ? 3'd5 : lh;

  assign k_last      = 5'((6'd1 << lhc) - 6'd1);
  assign height      = 8'd1 << lh;
  assign strip_first = (strip_index[cur_q] == 3'd0);
  assign strip_last  = (strip_index[cur_q] == 3'((4'd1 << (lwc - 3'd2)) - 4'd1));
  assign group_last  = (8'(n0_q) + 8'(ROWS) >= height);
  assign k_end       = (k_q == k_last);

  assign tu_wait = strip_valid[cur_q] & strip_first & ~granted_q & ~tu_gnt;
  assign issue   = strip_valid[cur_q] & (granted_q | tu_gnt) & (6'(k_q) < rows_ready[cur_q]) & ~col_hold & ~ovl_wait;
  assign bank    = tu_gnt ? gnt_bank : bank_q;
  assign base    = tu_gnt ? gnt_base : base_q;
  assign rot     = tu_gnt ? gnt_rot : rot_q;
  assign ovl_tu  = tu_gnt ? gnt_ovl : ovl_tu_q;

  // A TU written into a bank under row pass (256 words an SRAM, 32 row
  // pairs of 8 strips) writes its word i where the TU under read keeps its
  // row-major word i, that is row pair 4 * strip + (row pair >> 3) of it.
  // A group issues once the row engine has left the last of those row
  // pairs.
  assign pair_last = ((n0_q + 7'(ROWS - 1)) >= 7'd63) ? 6'd31 : 6'((n0_q + 7'(ROWS - 1)) >> 1);
  assign pair_need = {1'b0, strip_index[cur_q], 2'b00} + {4'd0, pair_last[4:3]};
  assign ovl_wait  = ovl_tu & ovl_open & (pair_need >= ovl_pairs);

  assign tu_req      = tu_wait;
  assign tu_words    = 9'd1 << (4'(lh - 3'd1) + 4'(lwc - 3'd2));
  assign tu_log2_w   = lw;
  assign tu_log2_h   = lh;
  assign tu_kernel_h = strip_kernel_h[cur_q];
  assign tu_bd10     = strip_bd10[cur_q];
  assign col_idle    = ~granted_q & ~tu_wait & ~tu_gnt;
  assign col_issue   = issue;
  assign col_granted = granted_q;

  always_comb begin
    release_buf        = 2'b00;
    release_buf[cur_q] = issue & k_end & group_last;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cur_q     <= 1'b0;
      k_q       <= 5'd0;
      n0_q      <= 7'd0;
      granted_q <= 1'b0;
    end else begin
      if (tu_gnt) begin
        granted_q <= 1'b1;
      end
      if (issue) begin
        if (k_end) begin
          k_q <= 5'd0;
          if (group_last) begin
            n0_q  <= 7'd0;
            cur_q <= ~cur_q;
            if (strip_last) begin
              granted_q <= 1'b0;
            end
          end else begin
            n0_q <= n0_q + 7'(ROWS);
          end
        end else begin
          k_q <= k_q + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (tu_gnt) begin
      bank_q   <= gnt_bank;
      base_q   <= gnt_base;
      rot_q    <= gnt_rot;
      ovl_tu_q <= gnt_ovl;
    end
  end

  // --------------------------------------------------------------------------
  // Issue register and strip row read
  // --------------------------------------------------------------------------
  logic       iss_valid_q;
  logic       iss_buf_q;
  logic [4:0] iss_k_q;
  logic       iss_first_q;
  logic       iss_last_q;
  logic [6:0] iss_n0_q;
  logic [2:0] iss_lw_q;
  logic [2:0] iss_lh_q;
  logic [1:0] iss_kv_q;
  logic [2:0] iss_strip_q;
  logic       iss_bank_q;
  logic [7:0] iss_base_q;
  logic [2:0] iss_rot_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      iss_valid_q <= 1'b0;
    end else begin
      iss_valid_q <= issue;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      iss_buf_q   <= cur_q;
      iss_k_q     <= k_q;
      iss_first_q <= (k_q == 5'd0);
      iss_last_q  <= k_end;
      iss_n0_q    <= n0_q;
      iss_lw_q    <= lw;
      iss_lh_q    <= lh;
      iss_kv_q    <= strip_kernel_v[cur_q];
      iss_strip_q <= strip_index[cur_q];
      iss_bank_q  <= bank;
      iss_base_q  <= base;
      iss_rot_q   <= rot;
    end
  end

  assign rd_buf = iss_buf_q;
  assign rd_row = iss_k_q;

  // --------------------------------------------------------------------------
  // Kernel entries
  // --------------------------------------------------------------------------
  logic [ROWS-1:0]      ent_sign;
  logic [ROWS-1:0][6:0] ent_mag;

  itx_kgen #(
    .ENTRIES  (ROWS),
    .ROW_MODE (1'b0)
  ) u_kgen (
    .clk        (clk),
    .rst_n      (rst_n),
    .stall_q    (stall_q),
    .scan_en    (scan_en),
    .adv        (issue),
    .first      (k_q == 5'd0),
    .base       (n0_q),
    .log2_n     (lh),
    .kernel     (strip_kernel_v[cur_q]),
    .ent_first  (iss_first_q),
    .ent_log2_n (iss_lh_q),
    .ent_kernel (iss_kv_q),
    .ent_sign   (ent_sign),
    .ent_mag    (ent_mag)
  );

  // --------------------------------------------------------------------------
  // Broadcast registers at the lanes
  // --------------------------------------------------------------------------
  logic                        a_valid_q;
  logic                        a_first_q;
  logic                        a_last_q;
  logic signed [3:0][15:0]     a_x_q;
  logic [ROWS-1:0]             a_sign_q;
  logic [ROWS-1:0][6:0]        a_mag_q;
  logic [6:0]                  a_n0_q;
  logic [2:0]                  a_lw_q;
  logic [2:0]                  a_lh_q;
  logic [2:0]                  a_strip_q;
  logic                        a_bank_q;
  logic [7:0]                  a_base_q;
  logic [2:0]                  a_rot_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
    end else begin
      a_valid_q <= iss_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    a_first_q <= iss_first_q;
    a_last_q  <= iss_last_q;
    a_x_q     <= rd_data;
    a_sign_q  <= ent_sign;
    a_mag_q   <= ent_mag;
    a_n0_q    <= iss_n0_q;
    a_lw_q    <= iss_lw_q;
    a_lh_q    <= iss_lh_q;
    a_strip_q <= iss_strip_q;
    a_bank_q  <= iss_bank_q;
    a_base_q  <= iss_base_q;
    a_rot_q   <= iss_rot_q;
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------
  logic                           p_first_q;
  logic                           p_last_q;
  logic signed [ROWS-1:0][3:0][22:0] p_prod_q;
  logic [ROWS-1:0]                p_sign_q;
  logic [6:0]                     p_n0_q;
  logic [2:0]                     p_lw_q;
  logic [2:0]                     p_lh_q;
  logic [2:0]                     p_strip_q;
  logic                           p_bank_q;
  logic [7:0]                     p_base_q;
  logic [2:0]                     p_rot_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      p_valid_q <= 1'b0;
    end else begin
      p_valid_q <= a_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    p_first_q <= a_first_q;
    p_last_q  <= a_last_q;
    p_sign_q  <= a_sign_q;
    p_n0_q    <= a_n0_q;
    p_lw_q    <= a_lw_q;
    p_lh_q    <= a_lh_q;
    p_strip_q <= a_strip_q;
    p_bank_q  <= a_bank_q;
    p_base_q  <= a_base_q;
    p_rot_q   <= a_rot_q;
    for (int j = 0; j < ROWS; j++) begin
      for (int i = 0; i < 4; i++) begin
        p_prod_q[j][i] <= 23'($signed(a_x_q[i]) * $signed({1'b0, a_mag_q[j]}));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------
  logic signed [ROWS-1:0][3:0][26:0] acc_q;
  logic [6:0]                        c_n0_q;
  logic [2:0]                        c_lw_q;
  logic [2:0]                        c_lh_q;
  logic [2:0]                        c_strip_q;
  logic                              c_bank_q;
  logic [7:0]                        c_base_q;
  logic [2:0]                        c_rot_q;

  always_ff @(posedge acc_clk) begin
    for (int j = 0; j < ROWS; j++) begin
      for (int i = 0; i < 4; i++) begin
        acc_q[j][i] <= (p_first_q ? 27'sd0 : $signed(acc_q[j][i])) +
                       (p_sign_q[j] ? -27'($signed(p_prod_q[j][i])) : 27'($signed(p_prod_q[j][i])));
      end
    end
    c_n0_q    <= p_n0_q;
    c_lw_q    <= p_lw_q;
    c_lh_q    <= p_lh_q;
    c_strip_q <= p_strip_q;
    c_bank_q  <= p_bank_q;
    c_base_q  <= p_base_q;
    c_rot_q   <= p_rot_q;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      c_done_q <= 1'b0;
    end else begin
      c_done_q <= p_valid_q & p_last_q;
    end
  end

  // --------------------------------------------------------------------------
  // First rounding and clip into the write buffer
  // --------------------------------------------------------------------------
  function automatic logic [15:0] col_round(input logic signed [26:0] sum);
    logic signed [21:0] shifted;
    shifted = 22'((sum + 27'sd16) >>> 5);
    if (shifted > 22'sd32767) begin
      col_round = 16'h7fff;
    end else if (shifted < -22'sd32768) begin
      col_round = 16'h8000;
    end else begin
      col_round = shifted[15:0];
    end
  endfunction

  logic [ROWS-1:0][63:0] wb_q;
  logic [6:0]            wb_n0_q;
  logic [7:0]            wb_height_q;
  logic [7:0]            wb_stride_q;
  logic                  wb_bank_q;
  logic [2:0]            wb_rot_q;
  logic [1:0][7:0]       c_addr;
  logic [2:0]            c_lwc;
  logic [7:0]            c_stride;

  assign c_lwc    = (c_lw_q == 3'd6) ? 3'd5 : c_lw_q;
  assign c_stride = 8'd1 << (c_lwc - 3'd2);

  // Even rows of the group start at half row ceil(n0/2), odd rows at n0/2
  assign c_addr[0] = c_base_q + (8'((c_n0_q + 7'd1) >> 1) << (c_lwc - 3'd2)) + 8'(c_strip_q);
  assign c_addr[1] = c_base_q + (8'(c_n0_q >> 1) << (c_lwc - 3'd2)) + 8'(c_strip_q);

  always_ff @(posedge wb_clk) begin
    for (int j = 0; j < ROWS; j++) begin
      for (int i = 0; i < 4; i++) begin
        wb_q[j][16*i +: 16] <= col_round(acc_q[j][i]);
      end
    end
    wb_n0_q     <= c_n0_q;
    wb_height_q <= 8'd1 << c_lh_q;
    wb_stride_q <= c_stride;
    wb_bank_q   <= c_bank_q;
    wb_rot_q    <= c_rot_q;
  end

  // --------------------------------------------------------------------------
  // Write buffer drain, one word per SRAM and cycle
  // --------------------------------------------------------------------------
  // Where the row engine reads an SRAM that a step writes, the read takes
  // the SRAM and the step is repeated in the next cycle, which writes the
  // other SRAM's word again. Reads come at most once in four cycles, so a
  // drain takes four cycles at most and ends before the next group's words
  // arrive.
  function automatic logic [7:0] rot_right(input logic [7:0] a, input logic [2:0] r);
    logic [15:0] twice;
    twice     = {a, a} >> r;
    rot_right = twice[7:0];
  endfunction

  logic            drain_q;
  logic [1:0]      drain_step_q;
  logic [1:0][7:0] drain_addr_q;
  logic [1:0][7:0] drain_paddr_q;
  logic [1:0]      drain_want;
  logic            drain_wait;
  logic            drain_end;
  logic [1:0][7:0] next_addr;

  assign drain_wait = |(drain_want & row_rd_en) & (row_rd_bank == wb_bank_q);
  assign drain_end  = drain_q & ~drain_wait & (drain_step_q == 2'(DRAINS - 1));

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      drain_q      <= 1'b0;
      drain_step_q <= 2'd0;
    end else if (c_done_q) begin
      drain_q      <= 1'b1;
      drain_step_q <= 2'd0;
    end else if (drain_q & ~drain_wait) begin
      drain_q      <= ~drain_end;
      drain_step_q <= drain_step_q + 2'd1;
    end
  end

  // The natural address {row pair, strip} and the SRAM address, the natural
  // one rotated by the TU's rotation
  assign next_addr[0] = drain_addr_q[0] + wb_stride_q;
  assign next_addr[1] = drain_addr_q[1] + wb_stride_q;

  always_ff @(posedge gclk) begin
    if (c_done_q) begin
      drain_addr_q     <= c_addr;
      drain_paddr_q[0] <= rot_right(c_addr[0], c_rot_q);
      drain_paddr_q[1] <= rot_right(c_addr[1], c_rot_q);
    end else if (drain_q & ~drain_wait) begin
      drain_addr_q     <= next_addr;
      drain_paddr_q[0] <= rot_right(next_addr[0], wb_rot_q);
      drain_paddr_q[1] <= rot_right(next_addr[1], wb_rot_q);
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [3:0] word;
    logic       word_used;

    assign word          = {1'b0, drain_step_q, 1'b0} + 4'(1'(p) ^ wb_n0_q[0]);
    assign word_used     = (word < 4'(ROWS));
    assign drain_want[p] = drain_q & word_used & ((8'(wb_n0_q) + 8'(word)) < wb_height_q);
    assign wr_en[p]      = drain_want[p];
    assign wr_addr[p]    = drain_paddr_q[p];
    always_comb begin
      wr_data[p] = 64'd0;
      for (int j = 0; j < ROWS; j++) begin
        if (word == 4'(j)) begin
          wr_data[p] = wb_q[j];
        end
      end
    end
  end

  assign wr_bank = wb_bank_q;

  // --------------------------------------------------------------------------
  // Groups in flight for each bank
  // --------------------------------------------------------------------------
  logic [1:0][2:0] pend_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pend_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        pend_q[b] <= pend_q[b] + {2'b00, issue & (k_q == 5'd0) & (bank == 1'(b))}
                               - {2'b00, drain_end & (wb_bank_q == 1'(b))};
      end
    end
  end

  // Groups issued in full and not yet written, which still write their bank
  // while the engine is held.
  logic [1:0][2:0] due_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      due_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        due_q[b] <= due_q[b] + {2'b00, issue & k_end & (bank == 1'(b))}
                             - {2'b00, drain_end & (wb_bank_q == 1'(b))};
      end
    end
  end

  assign wr_due[0] = (due_q[0] != 3'd0);
  assign wr_due[1] = (due_q[1] != 3'd0);

  // A bank is in use from the grant of a TU on. It counts as written in the
  // cycle of its last word, because the row engine reads it one cycle after
  // it sees the bank free at the earliest.
  logic [3:0] next_word;
  logic       last_write;

  assign next_word  = {1'b0, drain_step_q, 1'b0} + 4'd2;
  assign last_write = drain_q & ~drain_wait & ~((next_word < 4'(ROWS)) & ((8'(wb_n0_q) + 8'(next_word)) < wb_height_q));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pend_bank[b] = (pend_q[b] != {2'b00, last_write & (wb_bank_q == 1'(b))}) |
                     ((granted_q | tu_gnt) & (bank == 1'(b)));
    end
  end

endmodule
