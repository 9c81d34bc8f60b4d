// ============================================================================
// itx_tbuf.sv
// Transpose buffer of two banks with bank control
// ============================================================================

// A TU of 256 words an SRAM (32x64 and 64x64) fills a bank. Its words sit at
// the natural address {row pair, strip} rotated right by the TU's rotation.
// The column engine may write the next such TU into a bank whose row pass
// is still running: the new TU takes the rotation of the one under read plus
// three, so that the word it writes i-th (strips in order, row pairs within
// a strip) sits where the TU under read keeps its word i in row-major order.
// The column engine issues a group only once the row engine has left every
// row pair whose words the group writes, and a read takes an SRAM ahead of a
// write, whose drain step is repeated.

module itx_tbuf (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  stall_q,
  input  logic                  scan_en,

  input  logic                  tu_req,
  input  logic [8:0]            tu_words,
  input  logic [2:0]            tu_log2_w,
  input  logic [2:0]            tu_log2_h,
  input  logic [1:0]            tu_kernel_h,
  input  logic                  tu_bd10,
  output logic                  tu_gnt,
  output logic                  gnt_bank,
  output logic [7:0]            gnt_base,
  output logic [2:0]            gnt_rot,
  output logic                  gnt_ovl,
  output logic                  ovl_open,
  output logic [5:0]            ovl_pairs,
  input  logic                  col_idle,
  input  logic [1:0]            pend_bank,
  input  logic                  col_granted,
  input  logic                  col_issue,
  input  logic [1:0]            wr_due,
  output logic                  col_hold,

  input  logic [1:0]            wr_en,
  input  logic                  wr_bank,
  input  logic [1:0][7:0]       wr_addr,
  input  logic [1:0][63:0]      wr_data,

  output logic                  row_tu_valid,
  output logic [2:0]            row_log2_w,
  output logic [2:0]            row_log2_h,
  output logic [1:0]            row_kernel_h,
  output logic                  row_bd10,
  output logic [7:0]            row_base,
  output logic                  row_bank,
  output logic [2:0]            row_rot,
  input  logic [5:0]            row_pair,
  input  logic                  row_tu_pop,
  input  logic                  row_tu_done,

  input  logic [1:0]            rd_en,
  input  logic                  rd_bank,
  input  logic [1:0][7:0]       rd_addr,
  output logic [1:0][63:0]      rd_word
);

  // --------------------------------------------------------------------------
  // Bank states
  // --------------------------------------------------------------------------
  localparam logic [1:0] FREE   = 2'd0;
  localparam logic [1:0] OPEN   = 2'd1;
  localparam logic [1:0] CLOSED = 2'd2;
  localparam logic [1:0] READ   = 2'd3;

  // The number of TUs in one bank is held to the depth of the context queue
  localparam logic [2:0] BANK_TUS = 3'd4;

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
  // Bank control
  // --------------------------------------------------------------------------
  logic [1:0][1:0] state_q;
  logic [1:0][2:0] count_q;
  logic [8:0]      fill_q;
  logic            col_bank_q;
  logic            row_bank_q;
  logic            gnt_q;
  logic            gnt_bank_q;
  logic [7:0]      gnt_base_q;
  logic [2:0]      gnt_rot_q;
  logic            gnt_ovl_q;

  logic [1:0][1:0] state_d;
  logic [1:0][2:0] count_d;
  logic [8:0]      fill_d;
  logic            col_bank_d;
  logic            row_bank_d;
  logic            gnt_d;
  logic [7:0]      gnt_base_d;
  logic [2:0]      gnt_rot_d;
  logic            gnt_ovl_d;
  logic            push;

  // Rotation and fill of the last TU granted in each bank, and the TU
  // granted into a bank under row pass
  logic [1:0][2:0] rot_q;
  logic [1:0]      full_q;
  logic            ovl_q;
  logic [1:0][2:0] rot_d;
  logic [1:0]      full_d;
  logic            ovl_d;
  logic            full_tu;
  logic            ovl_fits;

  logic [1:0]      col_state;
  logic [1:0]      other_state;
  logic            row_leaves;
  logic [1:0]      row_state;
  logic            row_waits;
  logic            fits;
  logic            head_ready;

  logic [3:0]      fifo_count_q;
  logic            head_bank;

  assign col_state  = state_q[col_bank_q];
  assign row_state  = state_q[row_bank_q];
  assign other_state = state_q[~col_bank_q];
  assign row_leaves  = row_tu_done & (count_q[row_bank_q] == 3'd1);
  assign row_waits   = (col_state == OPEN) & ((row_bank_q == col_bank_q) | row_leaves);
  assign fits       = (10'(fill_q) + 10'(tu_words) <= 10'd256) & (count_q[col_bank_q] < BANK_TUS);
  assign head_ready = (row_state == READ) | ((row_state == CLOSED) & ~pend_bank[row_bank_q]);

  // A TU that fills a bank may follow the TU under row pass there when that
  // one fills it too. The column engine asks for its next TU only after the
  // row pass has ended, so one such TU at most is in a bank.
  assign full_tu  = (tu_words == 9'd256);
  assign ovl_fits = full_tu & full_q[col_bank_q];

  // --------------------------------------------------------------------------
  // Lending the open bank
  // --------------------------------------------------------------------------
  // When the row engine wants the open bank while the column engine is
  // inside a TU there, the TUs before that one are complete but the bank
  // cannot close until the TU's beats have all come in. Once the column
  // engine has waited STARVE_CYCLES for beats, it is held, and when its
  // last issued groups are written the row engine reads the complete TUs
  // out of the open bank. Their residuals so never wait for a later TU's
  // input, and at full rate the engines run as before.
  localparam logic [4:0] STARVE_CYCLES = 5'd16;

  logic       lend_q;
  logic [2:0] lend_left_q;
  logic [4:0] starve_q;
  logic       lend_start;
  logic       lend_ready;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      starve_q <= 5'd0;
    end else if (~col_granted | col_issue | lend_q) begin
      starve_q <= 5'd0;
    end else if (starve_q != STARVE_CYCLES) begin
      starve_q <= starve_q + 5'd1;
    end
  end

  assign lend_start = ~lend_q & (col_state == OPEN) & (row_bank_q == col_bank_q) & col_granted &
                      (count_q[col_bank_q] > 3'd1) & (starve_q == STARVE_CYCLES);
  assign lend_ready = lend_q & (lend_left_q != 3'd0) & ~wr_due[row_bank_q];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      lend_q      <= 1'b0;
      lend_left_q <= 3'd0;
    end else if (lend_start) begin
      lend_q      <= 1'b1;
      lend_left_q <= count_q[col_bank_q] - 3'd1;
    end else if (lend_q) begin
      lend_left_q <= lend_left_q - 3'(row_tu_pop & row_tu_valid);
      if (row_tu_done & (lend_left_q == 3'd0)) begin
        lend_q <= 1'b0;
      end
    end
  end

  assign col_hold = lend_q;

  assign row_tu_valid = (fifo_count_q != 4'd0) & (head_bank == row_bank_q) & (head_ready | lend_ready);

  always_comb begin
    state_d    = state_q;
    count_d    = count_q;
    fill_d     = fill_q;
    col_bank_d = col_bank_q;
    row_bank_d = row_bank_q;
    gnt_d      = 1'b0;
    gnt_base_d = gnt_base_q;
    gnt_rot_d  = 3'd0;
    gnt_ovl_d  = 1'b0;
    rot_d      = rot_q;
    full_d     = full_q;
    ovl_d      = ovl_q;
    push       = 1'b0;

    // Column side: place the next TU, or close the open bank
    if (tu_req & ~gnt_q) begin
      if (col_state == OPEN) begin
        if (fits & ~row_waits) begin
          gnt_d                = 1'b1;
          push                 = 1'b1;
          gnt_base_d           = fill_q[7:0];
          fill_d               = fill_q + tu_words;
          count_d[col_bank_q]  = count_q[col_bank_q] + 3'd1;
        end else begin
          state_d[col_bank_q] = CLOSED;
          col_bank_d          = ~col_bank_q;
          if (other_state == FREE) begin
            gnt_d                = 1'b1;
            push                 = 1'b1;
            gnt_base_d           = 8'd0;
            fill_d               = tu_words;
            count_d[~col_bank_q] = 3'd1;
            state_d[~col_bank_q] = OPEN;
            rot_d[~col_bank_q]   = 3'd0;
            full_d[~col_bank_q]  = full_tu;
          end
        end
      end else if (col_state == FREE) begin
        gnt_d               = 1'b1;
        push                = 1'b1;
        gnt_base_d          = 8'd0;
        fill_d              = tu_words;
        count_d[col_bank_q] = 3'd1;
        state_d[col_bank_q] = OPEN;
        rot_d[col_bank_q]   = 3'd0;
        full_d[col_bank_q]  = full_tu;
      end else if ((col_state == READ) & ovl_fits) begin
        gnt_d              = 1'b1;
        push               = 1'b1;
        gnt_base_d         = 8'd0;
        gnt_rot_d          = rot_q[col_bank_q] + 3'd3;
        gnt_ovl_d          = 1'b1;
        fill_d             = 9'd256;
        rot_d[col_bank_q]  = rot_q[col_bank_q] + 3'd3;
        ovl_d              = 1'b1;
      end
    end else if (col_idle & row_waits) begin
      state_d[col_bank_q] = CLOSED;
      col_bank_d          = ~col_bank_q;
    end

    // Row side: take a closed bank, and free it after its last read. A bank
    // whose row pass ends under a TU granted into it, up to this cycle's
    // grant (ovl_d), passes open to that TU.
    if (row_tu_pop & (row_state == CLOSED)) begin
      state_d[row_bank_q] = READ;
    end
    if (row_tu_done) begin
      count_d[row_bank_q] = count_q[row_bank_q] - 3'd1;
      if (count_q[row_bank_q] == 3'd1) begin
        row_bank_d = ~row_bank_q;
        if (ovl_d) begin
          state_d[row_bank_q] = OPEN;
          count_d[row_bank_q] = 3'd1;
          ovl_d               = 1'b0;
        end else begin
          state_d[row_bank_q] = FREE;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state_q    <= {FREE, FREE};
      count_q    <= '0;
      fill_q     <= 9'd0;
      col_bank_q <= 1'b0;
      row_bank_q <= 1'b0;
      gnt_q      <= 1'b0;
      rot_q      <= '0;
      full_q     <= 2'b00;
      ovl_q      <= 1'b0;
    end else begin
      state_q    <= state_d;
      count_q    <= count_d;
      fill_q     <= fill_d;
      col_bank_q <= col_bank_d;
      row_bank_q <= row_bank_d;
      gnt_q      <= gnt_d;
      rot_q      <= rot_d;
      full_q     <= full_d;
      ovl_q      <= ovl_d;
    end
  end

  always_ff @(posedge gclk) begin
    if (gnt_d) begin
      gnt_bank_q <= col_bank_d;
      gnt_base_q <= gnt_base_d;
      gnt_rot_q  <= gnt_rot_d;
      gnt_ovl_q  <= gnt_ovl_d;
    end
  end

  assign tu_gnt   = gnt_q;
  assign gnt_bank = gnt_bank_q;
  assign gnt_base = gnt_base_q;
  assign gnt_rot  = gnt_rot_q;
  assign gnt_ovl  = gnt_ovl_q;

  // Row pairs that the row engine has left in the TU under read, one cycle
  // late, which only makes the column engine wait longer
  logic [5:0] ovl_pairs_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ovl_pairs_q <= 6'd0;
    end else begin
      ovl_pairs_q <= row_pair;
    end
  end

  assign ovl_open  = ovl_q;
  assign ovl_pairs = ovl_pairs_q;

  // --------------------------------------------------------------------------
  // Context queue from the column engine to the row engine
  // --------------------------------------------------------------------------
  logic [7:0][20:0] fifo_q;
  logic [2:0]       wr_ptr_q;
  logic [2:0]       rd_ptr_q;
  logic [20:0]      head;
  logic             pop;

  assign pop  = row_tu_pop & row_tu_valid;
  assign head = fifo_q[rd_ptr_q];

  always_ff @(posedge gclk) begin
    if (push) begin
      fifo_q[wr_ptr_q] <= {gnt_rot_d, tu_log2_w, tu_log2_h, tu_kernel_h, tu_bd10, col_bank_d, gnt_base_d};
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      wr_ptr_q     <= 3'd0;
      rd_ptr_q     <= 3'd0;
      fifo_count_q <= 4'd0;
    end else begin
      wr_ptr_q     <= wr_ptr_q + 3'(push);
      rd_ptr_q     <= rd_ptr_q + 3'(pop);
      fifo_count_q <= fifo_count_q + 4'(push) - 4'(pop);
    end
  end

  assign row_rot      = head[20:18];
  assign row_log2_w   = head[17:15];
  assign row_log2_h   = head[14:12];
  assign row_kernel_h = head[11:10];
  assign row_bd10     = head[9];
  assign head_bank    = head[8];
  assign row_bank     = head[8];
  assign row_base     = head[7:0];

  // --------------------------------------------------------------------------
  // SRAMs
  // --------------------------------------------------------------------------
  // SRAM 2b+p holds rows of parity p in bank b. An SRAM is written by the
  // column engine or read by the row engine, never both in one cycle.
  logic [3:0][63:0] rd_out;
  logic [3:0]       read_back_q;
  logic [3:0][63:0] hold_q;
  logic [3:0]       hold_sel_q;

  for (genvar s = 0; s < 4; s++) begin : g_sram
    localparam int B = s / 2;
    localparam int P = s % 2;

    logic       col_hit;
    logic       row_hit;
    logic       ce;
    logic       we;
    logic [7:0] addr;

    assign col_hit = wr_en[P] & (wr_bank == 1'(B));
    assign row_hit = rd_en[P] & (rd_bank == 1'(B));
    assign ce      = (col_hit | row_hit) & ~stall_q;
    assign we      = col_hit & ~row_hit & ~stall_q;
    assign addr    = row_hit ? rd_addr[P] : wr_addr[P];

    itx_sram u_sram (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wr_data[P]),
      .rd_out  (rd_out[s])
    );

    // Read data that return in a stalled cycle wait here for the pipeline
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_back_q[s] <= 1'b0;
        hold_sel_q[s]  <= 1'b0;
      end else begin
        read_back_q[s] <= ce & ~we;
        if (read_back_q[s] & stall_q) begin
          hold_sel_q[s] <= 1'b1;
        end else if (~stall_q) begin
          hold_sel_q[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (read_back_q[s] & stall_q) begin
        hold_q[s] <= rd_out[s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read words for the row engine
  // --------------------------------------------------------------------------
  logic [1:0] rd_pipe_q;
  logic       rd_pipe_bank_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rd_pipe_q <= 2'b00;
    end else begin
      rd_pipe_q <= rd_en;
    end
  end

  always_ff @(posedge gclk) begin
    rd_pipe_bank_q <= rd_bank;
  end

  for (genvar p = 0; p < 2; p++) begin : g_word
    logic [63:0] ret;
    logic [1:0]  s;

    assign s   = {rd_pipe_bank_q, 1'(p)};
    assign ret = hold_sel_q[s] ? hold_q[s] : rd_out[s];

    always_ff @(posedge gclk) begin
      if (rd_pipe_q[p]) begin
        rd_word[p] <= ret;
      end
    end
  end

endmodule
