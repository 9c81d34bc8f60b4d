// ============================================================================
// itx_sec.sv
// Inverse secondary transform on the top-left 4x4
// ============================================================================

module itx_sec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall_q,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [4:0]  beat_row,
  input  logic [2:0]  beat_strip,
  input  logic        beat_buf,
  input  logic        tu_sec_h,
  input  logic        tu_sec_v,

  output logic        col_we,
  output logic        col_buf,
  output logic [1:0]  col_index,
  output logic [63:0] col_data
);

  // Rows 0 to 3 of every strip pass through here, so the four top rows of a
  // strip buffer are always written by column. Strips without the transform
  // are scaled by 128 on entry, which the rounding returns exactly.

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
  // Matrix product and rounding
  // --------------------------------------------------------------------------
  function automatic logic signed [23:0] sec_row(input logic [1:0] i,
                                                 input logic signed [15:0] x0,
                                                 input logic signed [15:0] x1,
                                                 input logic signed [15:0] x2,
                                                 input logic signed [15:0] x3);
    logic signed [23:0] a0;
    logic signed [23:0] a1;
    logic signed [23:0] a2;
    logic signed [23:0] a3;
    a0 = 24'(x0);
    a1 = 24'(x1);
    a2 = 24'(x2);
    a3 = 24'(x3);
    case (i)
      2'd0:    sec_row = a0 * 24'sd123 - a1 * 24'sd32  + a2 * 24'sd14  + a3 * 24'sd8;
      2'd1:    sec_row = -(a0 * 24'sd35) - a1 * 24'sd120 + a2 * 24'sd25 + a3 * 24'sd13;
      2'd2:    sec_row = -(a0 * 24'sd8) + a1 * 24'sd30 + a2 * 24'sd123 + a3 * 24'sd19;
      default: sec_row = -(a0 * 24'sd3) + a1 * 24'sd10 - a2 * 24'sd22 + a3 * 24'sd126;
    endcase
  endfunction

  function automatic logic [15:0] sec_round(input logic signed [23:0] sum);
    logic signed [16:0] shifted;
    shifted = 17'((sum + 24'sd64) >>> 7);
    if (shifted > 17'sd32767) begin
      sec_round = 16'h7fff;
    end else if (shifted < -17'sd32768) begin
      sec_round = 16'h8000;
    end else begin
      sec_round = shifted[15:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Horizontal pass, one row per cycle
  // --------------------------------------------------------------------------
  logic                     top_row;
  logic                     do_h;
  logic                     h_valid_q;
  logic [1:0]               h_row_q;
  logic                     h_buf_q;
  logic                     h_do_v_q;
  logic signed [3:0][23:0]  h_sum_q;
  logic [3:0][15:0]         h_out;

  assign top_row = beat_valid & (beat_row < 5'd4);
  assign do_h    = tu_sec_h & (beat_strip == 3'd0);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      h_valid_q <= 1'b0;
    end else begin
      h_valid_q <= top_row;
    end
  end

  always_ff @(posedge gclk) begin
    if (top_row) begin
      h_row_q  <= beat_row[1:0];
      h_buf_q  <= beat_buf;
      h_do_v_q <= tu_sec_v & (beat_strip == 3'd0);
      for (int i = 0; i < 4; i++) begin
        if (do_h) begin
          h_sum_q[i] <= sec_row(2'(i), beat_data[15:0], beat_data[31:16],
                                beat_data[47:32], beat_data[63:48]);
        end else begin
          h_sum_q[i] <= 24'(signed'(beat_data[16*i +: 16])) <<< 7;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      h_out[i] = sec_round(h_sum_q[i]);
    end
  end

  // --------------------------------------------------------------------------
  // Block of four rows
  // --------------------------------------------------------------------------
  logic [2:0][3:0][15:0] upper_q;
  logic [3:0][3:0][15:0] block_q;
  logic                  block_load;
  logic                  block_buf_q;
  logic                  block_do_v_q;

  assign block_load = h_valid_q & (h_row_q == 2'd3);

  always_ff @(posedge gclk) begin
    if (h_valid_q & (h_row_q != 2'd3)) begin
      upper_q[h_row_q] <= h_out;
    end
  end

  always_ff @(posedge gclk) begin
    if (block_load) begin
      block_q[0]   <= upper_q[0];
      block_q[1]   <= upper_q[1];
      block_q[2]   <= upper_q[2];
      block_q[3]   <= h_out;
      block_buf_q  <= h_buf_q;
      block_do_v_q <= h_do_v_q;
    end
  end

  // --------------------------------------------------------------------------
  // Vertical pass, one column per cycle
  // --------------------------------------------------------------------------
  logic                    v_active_q;
  logic [1:0]              v_col_q;
  logic                    v_valid_q;
  logic [1:0]              v_index_q;
  logic                    v_buf_q;
  logic signed [3:0][23:0] v_sum_q;
  logic [3:0][15:0]        column;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      v_active_q <= 1'b0;
      v_col_q    <= 2'd0;
      v_valid_q  <= 1'b0;
    end else begin
      v_valid_q <= v_active_q;
      if (block_load) begin
        v_active_q <= 1'b1;
        v_col_q    <= 2'd0;
      end else if (v_active_q) begin
        v_active_q <= (v_col_q != 2'd3);
        v_col_q    <= v_col_q + 2'd1;
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      column[r] = block_q[r][v_col_q];
    end
  end

  always_ff @(posedge gclk) begin
    if (v_active_q) begin
      v_index_q <= v_col_q;
      v_buf_q   <= block_buf_q;
      for (int i = 0; i < 4; i++) begin
        if (block_do_v_q) begin
          v_sum_q[i] <= sec_row(2'(i), column[0], column[1], column[2], column[3]);
        end else begin
          v_sum_q[i] <= 24'(signed'(column[i])) <<< 7;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Column write into the strip buffer
  // --------------------------------------------------------------------------
  assign col_we    = v_valid_q;
  assign col_buf   = v_buf_q;
  assign col_index = v_index_q;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      col_data[16*i +: 16] = sec_round(v_sum_q[i]);
    end
  end

endmodule
