// ============================================================================
// itx_row_eng.sv
// Row engine of the inverse transform
// ============================================================================

module itx_row_eng #(
  parameter int LANES = 24
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          stall_q,
  input  logic                          scan_en,

  input  logic                          row_tu_valid,
  input  logic [2:0]                    row_log2_w,
  input  logic [2:0]                    row_log2_h,
  input  logic [1:0]                    row_kernel_h,
  input  logic                          row_bd10,
  input  logic [7:0]                    row_base,
  input  logic                          row_bank,
  input  logic [2:0]                    row_rot,
  output logic                          row_tu_pop,
  output logic                          row_tu_done,

  output logic [1:0]                    rd_en,
  output logic                          rd_bank,
  output logic [1:0][7:0]               rd_addr,
  input  logic [1:0][63:0]              rd_word,
  output logic [5:0]                    row_pair,

  output logic                          grp_done,
  output logic signed [LANES-1:0][26:0] grp_acc,
  output logic [2:0]                    grp_beats,
  output logic                          grp_tu_last,
  output logic                          grp_bd10,
  output logic                          grp_sec4,

  output logic                          row_issue
);

  localparam logic [1:0] SEC4 = 2'd3;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  logic gclk;
  logic acc_clk;
  logic p_valid_q;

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

  // --------------------------------------------------------------------------
  // TU in work
  // --------------------------------------------------------------------------
  logic        active_q;
  logic [2:0]  lw_q;
  logic [2:0]  lh_q;
  logic [1:0]  kh_q;
  logic        bd10_q;
  logic [7:0]  base_q;
  logic        bank_q;
  logic [2:0]  rot_q;
  logic [12:0] p0_q;
  logic [4:0]  k_q;

  logic [2:0]  lwc;
  logic [4:0]  k_last;
  logic [5:0]  lanes_used;
  logic [12:0] tu_size;
  logic [6:0]  row_a;
  logic [6:0]  width;
  logic [6:0]  height;
  logic [6:0]  offset;
  logic        need_next;
  logic        group_last;
  logic        k_end;
  logic        issue;
  logic        tu_end;
  logic        start;
  logic [12:0] remain;
  logic [2:0]  beats;
  logic        start_idle;
  logic [2:0]  lw;
  logic [2:0]  lh;
  logic [1:0]  kh;
  logic        bd10;
  logic [7:0]  base;
  logic        bank;
  logic [2:0]  rot;
  logic [12:0] p0;
  logic [4:0]  k;

  // A TU that finds the engine idle issues its first cycle straight from
  // the queue head, one cycle before its context is registered.
  assign start_idle = ~active_q & row_tu_valid;
  assign lw         = active_q ? lw_q : row_log2_w;
  assign lh         = active_q ? lh_q : row_log2_h;
  assign kh         = active_q ? kh_q : row_kernel_h;
  assign bd10       = active_q ? bd10_q : row_bd10;
  assign base       = active_q ? base_q : row_base;
  assign bank       = active_q ? bank_q : row_bank;
  assign rot        = active_q ? rot_q : row_rot;
  assign p0         = active_q ? p0_q : 13'd0;
  assign k          = active_q ? k_q : 5'd0;

  assign lwc        = (lw == 3'd6) ? 3'd5 : lw;
  assign k_last     = 5'((6'd1 << lwc) - 6'd1);
  assign lanes_used = (lw >= 3'd4) ? 6'(LANES) : ((lw == 3'd3) ? 6'd16 : 6'd8);
  assign tu_size    = 13'd1 << (4'(lw) + 4'(lh));
  assign width      = 7'd1 << lw;
  assign height     = 7'd1 << lh;
  assign row_a      = 7'(p0 >> lw);
  assign offset     = 7'(p0) & (width - 7'd1);
  assign need_next  = (8'(offset) + 8'(lanes_used) > 8'(width)) & (row_a + 7'd1 < height);
  assign group_last = (p0 + 13'(lanes_used) >= tu_size);
  assign k_end      = (k == k_last);
  assign remain     = tu_size - p0;
  assign beats      = group_last ? 3'(remain >> 2) : 3'(lanes_used >> 2);

  assign issue  = active_q | start_idle;
  assign tu_end = active_q & k_end & group_last;
  assign start  = (~active_q | tu_end) & row_tu_valid;

  assign row_tu_pop  = start;
  assign row_tu_done = tu_end;
  assign row_issue   = issue;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      p0_q     <= 13'd0;
      k_q      <= 5'd0;
    end else if (start) begin
      active_q <= 1'b1;
      p0_q     <= 13'd0;
      k_q      <= {4'd0, start_idle};
    end else if (active_q) begin
      if (k_end) begin
        k_q <= 5'd0;
        if (group_last) begin
          active_q <= 1'b0;
        end else begin
          p0_q <= p0_q + 13'(lanes_used);
        end
      end else begin
        k_q <= k_q + 5'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      lw_q   <= row_log2_w;
      lh_q   <= row_log2_h;
      kh_q   <= row_kernel_h;
      bd10_q <= row_bd10;
      base_q <= row_base;
      bank_q <= row_bank;
      rot_q  <= row_rot;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM reads, one word of each row per four cycles
  // --------------------------------------------------------------------------
  // Even rows sit in the first SRAM of the bank, odd rows in the second, so
  // the two rows of a group are read in the same cycle.
  // The SRAM address is the natural one, {row pair, strip} above the TU's
  // base, rotated right by the TU's rotation (0 but for TUs that fill a
  // bank). The row pairs below row_a >> 1 are read for the last time.
  function automatic logic [7:0] rot_right(input logic [7:0] a, input logic [2:0] r);
    logic [15:0] twice;
    twice     = {a, a} >> r;
    rot_right = twice[7:0];
  endfunction

  logic [7:0] half_even;
  logic [7:0] half_odd;
  logic       read_now;

  assign half_even = 8'((row_a + 7'd1) >> 1);
  assign half_odd  = 8'(row_a >> 1);
  assign read_now  = issue & (k[1:0] == 2'd0);
  assign row_pair  = 6'(row_a >> 1);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rd_en <= 2'b00;
    end else begin
      rd_en[0] <= read_now & (~row_a[0] | need_next);
      rd_en[1] <= read_now & (row_a[0] | need_next);
    end
  end

  always_ff @(posedge gclk) begin
    if (read_now) begin
      rd_bank    <= bank;
      rd_addr[0] <= rot_right(base + (half_even << (lwc - 3'd2)) + 8'(k[4:2]), rot);
      rd_addr[1] <= rot_right(base + (half_odd << (lwc - 3'd2)) + 8'(k[4:2]), rot);
    end
  end

  // --------------------------------------------------------------------------
  // Control delay to the lanes
  // --------------------------------------------------------------------------
  // Stage 1 is the SRAM access, stage 2 the read data, stage 3 the read
  // word register. The lanes load in stage 3, and the kernel phases one
  // stage earlier.
  logic [3:1]        dl_valid_q;
  logic [3:1]        dl_first_q;
  logic [3:1]        dl_last_q;
  logic [3:1][1:0]   dl_sample_q;
  logic [3:1][12:0]  dl_p0_q;
  logic [3:1][2:0]   dl_lw_q;
  logic [3:1][1:0]   dl_kh_q;
  logic [3:1][2:0]   dl_beats_q;
  logic [3:1]        dl_tu_last_q;
  logic [3:1]        dl_bd10_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      dl_valid_q <= '0;
    end else begin
      dl_valid_q <= {dl_valid_q[2:1], issue};
    end
  end

  always_ff @(posedge gclk) begin
    dl_first_q   <= {dl_first_q[2:1], (k == 5'd0)};
    dl_last_q    <= {dl_last_q[2:1], k_end};
    dl_sample_q  <= {dl_sample_q[2:1], k[1:0]};
    dl_p0_q      <= {dl_p0_q[2:1], p0};
    dl_lw_q      <= {dl_lw_q[2:1], lw};
    dl_kh_q      <= {dl_kh_q[2:1], kh};
    dl_beats_q   <= {dl_beats_q[2:1], beats};
    dl_tu_last_q <= {dl_tu_last_q[2:1], group_last};
    dl_bd10_q    <= {dl_bd10_q[2:1], bd10};
  end

  // --------------------------------------------------------------------------
  // Kernel entries
  // --------------------------------------------------------------------------
  logic [LANES-1:0]      ent_sign;
  logic [LANES-1:0][6:0] ent_mag;

  itx_kgen #(
    .ENTRIES  (LANES),
    .ROW_MODE (1'b1)
  ) u_kgen (
    .clk        (clk),
    .rst_n      (rst_n),
    .stall_q    (stall_q),
    .scan_en    (scan_en),
    .adv        (dl_valid_q[2]),
    .first      (dl_first_q[2]),
    .base       (dl_p0_q[2][6:0]),
    .log2_n     (dl_lw_q[2]),
    .kernel     (dl_kh_q[2]),
    .ent_first  (dl_first_q[3]),
    .ent_log2_n (dl_lw_q[3]),
    .ent_kernel (dl_kh_q[3]),
    .ent_sign   (ent_sign),
    .ent_mag    (ent_mag)
  );

  // --------------------------------------------------------------------------
  // Input buses and lane registers
  // --------------------------------------------------------------------------
  logic [15:0]                  bus_even;
  logic [15:0]                  bus_odd;
  logic [6:0]                   lane_width;
  logic [6:0]                   lane_offset;
  logic                         lane_row_odd;

  logic                         l_valid_q;
  logic                         l_first_q;
  logic                         l_last_q;
  logic signed [LANES-1:0][15:0] l_x_q;
  logic [LANES-1:0]             l_sign_q;
  logic [LANES-1:0][6:0]        l_mag_q;
  logic [2:0]                   l_beats_q;
  logic                         l_tu_last_q;
  logic                         l_bd10_q;
  logic                         l_sec4_q;

  assign bus_even     = rd_word[0][16*dl_sample_q[3] +: 16];
  assign bus_odd      = rd_word[1][16*dl_sample_q[3] +: 16];
  assign lane_width   = 7'd1 << dl_lw_q[3];
  assign lane_offset  = 7'(dl_p0_q[3]) & (lane_width - 7'd1);
  assign lane_row_odd = 1'((dl_p0_q[3] >> dl_lw_q[3]) & 13'd1);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      l_valid_q <= 1'b0;
    end else begin
      l_valid_q <= dl_valid_q[3];
    end
  end

  always_ff @(posedge gclk) begin
    l_first_q   <= dl_first_q[3];
    l_last_q    <= dl_last_q[3];
    l_beats_q   <= dl_beats_q[3];
    l_tu_last_q <= dl_tu_last_q[3];
    l_bd10_q    <= dl_bd10_q[3];
    l_sec4_q    <= (dl_kh_q[3] == SEC4);
    l_sign_q    <= ent_sign;
    l_mag_q     <= ent_mag;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [7:0] column;
    logic       next_row;

    // A lane past the end of the first row of its group takes the next row
    assign column   = 8'(lane_offset) + 8'(l);
    assign next_row = (column >= 8'(lane_width));

    always_ff @(posedge gclk) begin
      l_x_q[l] <= (lane_row_odd ^ next_row) ? bus_odd : bus_even;
    end
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------
  logic                              p_first_q;
  logic                              p_last_q;
  logic signed [LANES-1:0][22:0]     p_prod_q;
  logic [LANES-1:0]                  p_sign_q;
  logic [2:0]                        p_beats_q;
  logic                              p_tu_last_q;
  logic                              p_bd10_q;
  logic                              p_sec4_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      p_valid_q <= 1'b0;
    end else begin
      p_valid_q <= l_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    p_first_q   <= l_first_q;
    p_last_q    <= l_last_q;
    p_sign_q    <= l_sign_q;
    p_beats_q   <= l_beats_q;
    p_tu_last_q <= l_tu_last_q;
    p_bd10_q    <= l_bd10_q;
    p_sec4_q    <= l_sec4_q;
    for (int l = 0; l < LANES; l++) begin
      p_prod_q[l] <= 23'($signed(l_x_q[l]) * $signed({1'b0, l_mag_q[l]}));
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------
  always_ff @(posedge acc_clk) begin
    for (int l = 0; l < LANES; l++) begin
      grp_acc[l] <= (p_first_q ? 27'sd0 : $signed(grp_acc[l])) +
                    (p_sign_q[l] ? -27'($signed(p_prod_q[l])) : 27'($signed(p_prod_q[l])));
    end
    grp_beats   <= p_beats_q;
    grp_tu_last <= p_tu_last_q;
    grp_bd10    <= p_bd10_q;
    grp_sec4    <= p_sec4_q;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      grp_done <= 1'b0;
    end else begin
      grp_done <= p_valid_q & p_last_q;
    end
  end

endmodule
