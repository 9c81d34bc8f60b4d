// ============================================================================
// itx_in.sv
// Coefficient input stage and admission control
// ============================================================================

module itx_in #(
  parameter int LANES = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall_q,
  input  logic        scan_en,

  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [63:0] coef_data,
  input  logic        coef_last,
  input  logic [16:0] coef_desc,

  input  logic        cfg_valid,
  input  logic [4:0]  cfg,

  input  logic [1:0]  strip_release,
  input  logic        col_issue,
  input  logic        row_issue,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [4:0]  beat_row,
  output logic [2:0]  beat_strip,
  output logic        beat_buf,
  output logic [2:0]  tu_log2_w,
  output logic [2:0]  tu_log2_h,
  output logic [1:0]  tu_kernel_h,
  output logic [1:0]  tu_kernel_v,
  output logic        tu_sec_h,
  output logic        tu_sec_v,
  output logic        tu_bd10,

  output logic        ev_tu_in,
  output logic        ev_beat_in,
  output logic        ev_parity_err,
  output logic        ev_len_err
);

  // --------------------------------------------------------------------------
  // Admission limits
  // --------------------------------------------------------------------------
  // A 4x4 intra luma TU with SEC_EN set is accepted only while the engine
  // cycles queued ahead of it are within this limit, which keeps its
  // latency bound behind any earlier work.
  localparam int ADM_WORK = 10;

  localparam int ROWS = LANES / 4;

  // Column groups per strip for each height
  localparam int COL_G4  = (4  + ROWS - 1) / ROWS;
  localparam int COL_G8  = (8  + ROWS - 1) / ROWS;
  localparam int COL_G16 = (16 + ROWS - 1) / ROWS;
  localparam int COL_G32 = (32 + ROWS - 1) / ROWS;
  localparam int COL_G64 = (64 + ROWS - 1) / ROWS;

  // Row groups of a TU of 2^n samples with all lanes in use
  localparam int ROW_G6  = (64   + LANES - 1) / LANES;
  localparam int ROW_G7  = (128  + LANES - 1) / LANES;
  localparam int ROW_G8  = (256  + LANES - 1) / LANES;
  localparam int ROW_G9  = (512  + LANES - 1) / LANES;
  localparam int ROW_G10 = (1024 + LANES - 1) / LANES;
  localparam int ROW_G11 = (2048 + LANES - 1) / LANES;
  localparam int ROW_G12 = (4096 + LANES - 1) / LANES;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  logic gclk;

  itx_clock_gate u_cg (
    .clk     (clk),
    .en      (~stall_q | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic        ready_q;
  logic        accept;
  logic        valid_q;
  logic [63:0] data_q;
  logic        last_q;
  logic [16:0] desc_q;
  logic        pend_first_q;
  logic [4:0]  cfg_seen_q;
  logic        cfg_moved_q;

  assign coef_ready = ready_q & ~stall_q & ~cfg_moved_q & rst_n;
  assign accept     = coef_valid & coef_ready;

  always_ff @(posedge gclk) begin
    data_q <= coef_data;
    last_q <= coef_last;
    desc_q <= coef_desc;
  end

  // --------------------------------------------------------------------------
  // Descriptor of the current TU
  // --------------------------------------------------------------------------
  logic        first_in_q;
  logic [16:0] tu_desc_q;
  logic [16:0] cur_desc;
  logic [4:0]  tu_cfg_q;
  logic [2:0]  lw_raw;
  logic [2:0]  lh_raw;
  logic        lw_bad;
  logic        lh_bad;
  logic [2:0]  lw;
  logic [2:0]  lh;
  logic [2:0]  lhc;
  logic [2:0]  lwc;
  logic [4:0]  strip_rows_m1;
  logic [2:0]  strips_m1;

  assign cur_desc = (valid_q & first_in_q) ? desc_q : tu_desc_q;

  assign lw_raw = cur_desc[2:0];
  assign lh_raw = cur_desc[5:3];
  assign lw_bad = (lw_raw < 3'd2) | (lw_raw > 3'd6);
  assign lh_bad = (lh_raw < 3'd2) | (lh_raw > 3'd6);
  assign lw     = lw_bad ? 3'd2 : lw_raw;
  assign lh     = lh_bad ? 3'd2 : lh_raw;
  assign lwc    = (lw == 3'd6) ? 3'd5 : lw;
  assign lhc    = (lh == 3'd6) ? 3'd5 : lh;

  assign strip_rows_m1 = 5'((6'd1 << lhc) - 6'd1);
  assign strips_m1     = 3'((4'd1 << (lwc - 3'd2)) - 4'd1);

  always_ff @(posedge gclk) begin
    if (valid_q & first_in_q) begin
      tu_desc_q <= desc_q;
    end
  end

  // --------------------------------------------------------------------------
  // Beat position and strip buffers
  // --------------------------------------------------------------------------
  logic       in_tu_q;
  logic [4:0] row_q;
  logic [2:0] strip_q;
  logic       fill_q;
  logic [1:0] busy_q;
  logic       first_now;
  logic       strip_end;
  logic       tu_end;
  logic       in_tu_d;
  logic [4:0] row_d;
  logic [2:0] strip_d;
  logic       fill_d;
  logic [1:0] busy_d;

  assign first_now = ~in_tu_q;
  assign strip_end = in_tu_q & (row_q == strip_rows_m1);
  assign tu_end    = strip_end & (strip_q == strips_m1);

  always_comb begin
    in_tu_d = in_tu_q;
    row_d   = row_q;
    strip_d = strip_q;
    fill_d  = fill_q;
    busy_d  = busy_q & ~strip_release;
    if (accept) begin
      if (row_q == 5'd0) begin
        busy_d[fill_q] = 1'b1;
      end
      if (first_now) begin
        in_tu_d = 1'b1;
        row_d   = 5'd1;
        strip_d = 3'd0;
      end else if (strip_end) begin
        row_d  = 5'd0;
        fill_d = ~fill_q;
        if (tu_end) begin
          in_tu_d = 1'b0;
          strip_d = 3'd0;
        end else begin
          strip_d = strip_q + 3'd1;
        end
      end else begin
        row_d = row_q + 5'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      in_tu_q <= 1'b0;
      row_q   <= 5'd0;
      strip_q <= 3'd0;
      fill_q  <= 1'b0;
      busy_q  <= 2'b00;
    end else begin
      in_tu_q <= in_tu_d;
      row_q   <= row_d;
      strip_q <= strip_d;
      fill_q  <= fill_d;
      busy_q  <= busy_d;
    end
  end

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------
  logic       tu_last_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= accept;
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      first_in_q      <= first_now;
      beat_row        <= row_q;
      beat_strip      <= strip_q;
      beat_buf        <= fill_q;
      tu_last_q       <= tu_end;
    end
  end

  // The TU takes the configuration that judged its admission (cfg_seen_q),
  // not cfg of the accepting cycle. A transfer captured between the two
  // would otherwise let a TU with SEC_EN past the admission.
  always_ff @(posedge gclk) begin
    if (accept & first_now) begin
      tu_cfg_q <= cfg_seen_q;
    end
  end

  assign beat_valid = valid_q;
  assign beat_data  = data_q;

  // --------------------------------------------------------------------------
  // Kernel selection
  // --------------------------------------------------------------------------
  itx_ksel u_ksel (
    .log2_w   (lw),
    .log2_h   (lh),
    .intra    (cur_desc[6]),
    .chroma   (cur_desc[7]),
    .sec_h    (cur_desc[8]),
    .sec_v    (cur_desc[9]),
    .exp_sel  (cur_desc[10]),
    .exp_h    (cur_desc[11]),
    .exp_v    (cur_desc[12]),
    .pbt      (cur_desc[13]),
    .pos      (cur_desc[15:14]),
    .parity   (cur_desc[16]),
    .sec_en   (tu_cfg_q[1]),
    .ist_en   (tu_cfg_q[2]),
    .exp_en   (tu_cfg_q[3]),
    .pbt_en   (tu_cfg_q[4]),
    .kernel_h (tu_kernel_h),
    .kernel_v (tu_kernel_v),
    .sec_h_on (tu_sec_h),
    .sec_v_on (tu_sec_v)
  );

  assign tu_log2_w = lw;
  assign tu_log2_h = lh;
  assign tu_bd10   = tu_cfg_q[0];

  // --------------------------------------------------------------------------
  // Parity and length checks
  // --------------------------------------------------------------------------
  logic nz_parity_q;
  logic len_err_q;
  logic beat_parity;
  logic len_mismatch;

  assign beat_parity  = (data_q[15:0] != 16'd0) ^ (data_q[31:16] != 16'd0) ^
                        (data_q[47:32] != 16'd0) ^ (data_q[63:48] != 16'd0);
  assign len_mismatch = last_q ^ tu_last_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      nz_parity_q <= 1'b0;
      len_err_q   <= 1'b0;
    end else if (valid_q) begin
      if (first_in_q) begin
        nz_parity_q <= beat_parity;
        len_err_q   <= len_mismatch | lw_bad | lh_bad;
      end else begin
        nz_parity_q <= nz_parity_q ^ beat_parity;
        len_err_q   <= len_err_q | len_mismatch;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter events
  // --------------------------------------------------------------------------
  // A beat stays in the port register through a stall, so the events fire
  // in the cycle after its acceptance, stalled or not. beat_new_q runs on
  // the free clock, because the counters and the count of TUs in the block
  // take the events in that same cycle.
  logic beat_new_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_new_q <= 1'b0;
    end else begin
      beat_new_q <= accept;
    end
  end

  assign ev_tu_in      = beat_new_q & first_in_q;
  assign ev_beat_in    = beat_new_q;
  assign ev_parity_err = beat_new_q & tu_last_q &
                         (nz_parity_q ^ beat_parity ^ cur_desc[16]);
  assign ev_len_err    = beat_new_q & tu_last_q & (len_err_q | len_mismatch);

  // --------------------------------------------------------------------------
  // Engine cycles of a TU
  // --------------------------------------------------------------------------
  logic [3:0]  col_groups;
  logic [15:0] col_cycles;
  logic [3:0]  lwh;
  logic [7:0]  row_groups;
  logic [15:0] row_cycles;

  always_comb begin
    case (lh)
      3'd2:    col_groups = 4'(COL_G4);
      3'd3:    col_groups = 4'(COL_G8);
      3'd4:    col_groups = 4'(COL_G16);
      3'd5:    col_groups = 4'(COL_G32);
      default: col_groups = 4'(COL_G64);
    endcase
  end

  assign col_cycles = 16'(col_groups) << (4'(lwc - 3'd2) + 4'(lhc));

  assign lwh = 4'(lw) + 4'(lh);

  always_comb begin
    if (lw < 3'd4) begin
      row_groups = 8'd1 << (lh - 3'd1);
    end else begin
      case (lwh)
        4'd6:    row_groups = 8'(ROW_G6);
        4'd7:    row_groups = 8'(ROW_G7);
        4'd8:    row_groups = 8'(ROW_G8);
        4'd9:    row_groups = 8'(ROW_G9);
        4'd10:   row_groups = 8'(ROW_G10);
        4'd11:   row_groups = 8'(ROW_G11);
        default: row_groups = 8'(ROW_G12);
      endcase
    end
  end

  assign row_cycles = 16'(row_groups) << lwc;

  // --------------------------------------------------------------------------
  // Engine backlog
  // --------------------------------------------------------------------------
  logic [15:0] col_backlog_q;
  logic [15:0] row_backlog_q;
  logic        tu_added;

  assign tu_added = valid_q & first_in_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      col_backlog_q <= 16'd0;
      row_backlog_q <= 16'd0;
    end else begin
      col_backlog_q <= col_backlog_q + (tu_added ? col_cycles : 16'd0) - 16'(col_issue);
      row_backlog_q <= row_backlog_q + (tu_added ? row_cycles : 16'd0) - 16'(row_issue);
    end
  end

  // --------------------------------------------------------------------------
  // Ready for the next cycle
  // --------------------------------------------------------------------------
  // The descriptor of a first beat is looked at only once the beat has
  // waited a cycle in the port register, so coef_desc feeds no long path.
  logic adm_ok;
  logic pend_small_sec;
  logic room_next;
  logic adm_next;
  logic ready_d;

  assign adm_ok = (17'(col_backlog_q) + 17'(row_backlog_q) <= 17'(ADM_WORK));

  assign pend_small_sec = (desc_q[2:0] == 3'd2) & (desc_q[5:3] == 3'd2) &
                          desc_q[6] & ~desc_q[7] & cfg[1];

  assign room_next = (row_d != 5'd0) | ~busy_d[fill_d];
  assign adm_next  = in_tu_d | adm_ok | (~accept & pend_first_q & ~pend_small_sec);
  assign ready_d   = cfg_valid & room_next & adm_next;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      pend_first_q <= 1'b0;
    end else begin
      ready_q      <= ready_d;
      pend_first_q <= coef_valid & ~accept & first_now;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration of the decision
  // --------------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    cfg_seen_q <= cfg;
  end

  // A configuration captured during a stall was not seen by the decision
  // held in ready_q, so the port stays closed for the first cycle after the
  // stall while ready is judged again with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_moved_q <= 1'b0;
    end else begin
      cfg_moved_q <= stall_q & (cfg != cfg_seen_q);
    end
  end

endmodule
