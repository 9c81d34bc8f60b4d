// ============================================================================
// itx_strip_buf.sv
// Two strip buffers of four columns by 32 rows
// ============================================================================

module itx_strip_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall_q,
  input  logic        scan_en,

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

  input  logic [1:0]  release_buf,
  input  logic        rd_buf,
  input  logic [4:0]  rd_row,
  output logic [63:0] rd_data,

  output logic [1:0]       strip_valid,
  output logic [1:0][5:0]  rows_ready,
  output logic [1:0][2:0]  strip_log2_w,
  output logic [1:0][2:0]  strip_log2_h,
  output logic [1:0][1:0]  strip_kernel_h,
  output logic [1:0][1:0]  strip_kernel_v,
  output logic [1:0]       strip_bd10,
  output logic [1:0][2:0]  strip_index
);

  // --------------------------------------------------------------------------
  // Clock gate of the status registers
  // --------------------------------------------------------------------------
  logic gclk;

  itx_clock_gate u_cg (
    .clk     (clk),
    .en      (~stall_q | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  // Rows 4 to 31 are written by row from the input stage. Rows 0 to 3 are
  // written by column from the secondary transform. Each group of 64 flops
  // sits behind its own clock gate, which doubles as its write enable.
  logic [1:0][31:0][63:0] store;

  for (genvar b = 0; b < 2; b++) begin : g_buf
    for (genvar r = 4; r < 32; r++) begin : g_row
      logic row_clk;
      logic row_en;

      assign row_en = beat_valid & (beat_buf == 1'(b)) & (beat_row == 5'(r)) & ~stall_q;

      itx_clock_gate u_cg_row (
        .clk     (clk),
        .en      (row_en | ~rst_n),
        .test_en (scan_en),
        .gclk    (row_clk)
      );

      logic [63:0] row_q;

      always_ff @(posedge row_clk) begin
        row_q <= beat_data;
      end

      assign store[b][r] = row_q;
    end

    for (genvar c = 0; c < 4; c++) begin : g_col
      logic col_clk;
      logic col_en;

      assign col_en = col_we & (col_buf == 1'(b)) & (col_index == 2'(c)) & ~stall_q;

      itx_clock_gate u_cg_col (
        .clk     (clk),
        .en      (col_en | ~rst_n),
        .test_en (scan_en),
        .gclk    (col_clk)
      );

      logic [3:0][15:0] col_q;

      always_ff @(posedge col_clk) begin
        col_q <= col_data;
      end

      for (genvar r = 0; r < 4; r++) begin : g_top
        assign store[b][r][16*c +: 16] = col_q[r];
      end
    end
  end

  assign rd_data = store[rd_buf][rd_row];

  // --------------------------------------------------------------------------
  // Strip status
  // --------------------------------------------------------------------------
  logic [1:0]      valid_q;
  logic [1:0]      top_done_q;
  logic [1:0][5:0] next_row_q;
  logic [1:0]      valid_d;
  logic [1:0]      top_done_d;
  logic [1:0][5:0] next_row_d;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      valid_d[b]    = valid_q[b];
      top_done_d[b] = top_done_q[b];
      next_row_d[b] = next_row_q[b];
      if (release_buf[b]) begin
        valid_d[b]    = 1'b0;
        top_done_d[b] = 1'b0;
        next_row_d[b] = 6'd4;
      end
      if (beat_valid & (beat_buf == 1'(b))) begin
        if (beat_row == 5'd0) begin
          valid_d[b] = 1'b1;
        end
        if (beat_row >= 5'd4) begin
          next_row_d[b] = 6'(beat_row) + 6'd1;
        end
      end
      if (col_we & (col_buf == 1'(b)) & (col_index == 2'd3)) begin
        top_done_d[b] = 1'b1;
      end
    end
  end

  // The engine reads a row in the cycle after it checks for it, so the view
  // includes this cycle's writes. A release is left out of the view to keep
  // it apart from the engine's own issue, which moves on to the other buffer.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      rows_ready[b] = 6'd0;
      if (top_done_q[b] | (col_we & (col_buf == 1'(b)) & (col_index == 2'd3))) begin
        rows_ready[b] = next_row_q[b];
        if (beat_valid & (beat_buf == 1'(b)) & (beat_row >= 5'd4)) begin
          rows_ready[b] = 6'(beat_row) + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_q    <= 2'b00;
      top_done_q <= 2'b00;
      next_row_q <= {6'd4, 6'd4};
    end else begin
      valid_q    <= valid_d;
      top_done_q <= top_done_d;
      next_row_q <= next_row_d;
    end
  end

  assign strip_valid = valid_q;

  // --------------------------------------------------------------------------
  // Strip context
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : g_ctx
    always_ff @(posedge gclk) begin
      if (beat_valid & (beat_buf == 1'(b)) & (beat_row == 5'd0)) begin
        strip_log2_w[b]   <= tu_log2_w;
        strip_log2_h[b]   <= tu_log2_h;
        strip_kernel_h[b] <= tu_kernel_h;
        strip_kernel_v[b] <= tu_kernel_v;
        strip_bd10[b]     <= tu_bd10;
        strip_index[b]    <= beat_strip;
      end
    end
  end

endmodule
