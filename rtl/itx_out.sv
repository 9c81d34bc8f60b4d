// ============================================================================
// itx_out.sv
// Second rounding, beat serializer and residual port
// ============================================================================

module itx_out #(
  parameter int LANES = 24
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          stall_q,
  input  logic                          scan_en,

  input  logic                          grp_done,
  input  logic signed [LANES-1:0][26:0] grp_acc,
  input  logic [2:0]                    grp_beats,
  input  logic                          grp_tu_last,
  input  logic                          grp_bd10,
  input  logic                          grp_sec4,

  output logic                          res_valid,
  input  logic                          res_ready,
  output logic [63:0]                   res_data,
  output logic                          res_last,

  input  logic                          tu_in,
  output logic                          busy,
  output logic                          ev_beat_out
);

  localparam int BEATS = LANES / 4;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  logic gclk;
  logic slot_clk;

  itx_clock_gate u_cg (
    .clk     (clk),
    .en      (~stall_q | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  itx_clock_gate u_cg_slot (
    .clk     (clk),
    .en      ((grp_done & ~stall_q) | ~rst_n),
    .test_en (scan_en),
    .gclk    (slot_clk)
  );

  // --------------------------------------------------------------------------
  // Second rounding and clip
  // --------------------------------------------------------------------------
  // The 4x4 intra luma kernel shifts by two more bits at either bit depth
  function automatic logic [10:0] out_round(input logic signed [26:0] sum,
                                            input logic               bd10,
                                            input logic               sec4);
    logic [3:0]         shift;
    logic signed [16:0] shifted;
    shift   = (bd10 ? 4'd10 : 4'd12) + (sec4 ? 4'd2 : 4'd0);
    shifted = 17'((sum + (27'sd1 <<< (shift - 4'd1))) >>> shift);
    if (bd10) begin
      if (shifted > 17'sd1023) begin
        out_round = 11'h3ff;
      end else if (shifted < -17'sd1024) begin
        out_round = 11'h400;
      end else begin
        out_round = shifted[10:0];
      end
    end else begin
      if (shifted > 17'sd255) begin
        out_round = 11'h0ff;
      end else if (shifted < -17'sd256) begin
        out_round = 11'h700;
      end else begin
        out_round = shifted[10:0];
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Two group slots
  // --------------------------------------------------------------------------
  // A group of a small TU can finish while the last group of the TU before
  // is still leaving, so the rounded groups queue in two slots.
  logic [1:0][LANES-1:0][10:0] slot_q;
  logic [1:0][2:0]             slot_beats_q;
  logic [1:0]                  slot_last_q;
  logic [1:0]                  slot_valid_q;
  logic                        wr_sel_q;
  logic                        rd_sel_q;
  logic [2:0]                  beat_q;
  logic                        ser_valid;
  logic                        ser_end;
  logic [43:0]                 ser_data;
  logic                        ser_last;

  always_ff @(posedge slot_clk) begin
    for (int l = 0; l < LANES; l++) begin
      slot_q[wr_sel_q][l] <= out_round(grp_acc[l], grp_bd10, grp_sec4);
    end
    slot_beats_q[wr_sel_q] <= grp_beats;
    slot_last_q[wr_sel_q]  <= grp_tu_last;
  end

  assign ser_valid = slot_valid_q[rd_sel_q];
  assign ser_end   = ser_valid & (beat_q == slot_beats_q[rd_sel_q] - 3'd1);
  assign ser_last  = ser_end & slot_last_q[rd_sel_q];

  always_comb begin
    ser_data = '0;
    for (int b = 0; b < BEATS; b++) begin
      if (beat_q == 3'(b)) begin
        ser_data = {slot_q[rd_sel_q][4*b+3], slot_q[rd_sel_q][4*b+2],
                    slot_q[rd_sel_q][4*b+1], slot_q[rd_sel_q][4*b]};
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      slot_valid_q <= 2'b00;
      wr_sel_q     <= 1'b0;
      rd_sel_q     <= 1'b0;
      beat_q       <= 3'd0;
    end else begin
      if (grp_done) begin
        slot_valid_q[wr_sel_q] <= 1'b1;
        wr_sel_q               <= ~wr_sel_q;
      end
      if (ser_valid) begin
        if (ser_end) begin
          slot_valid_q[rd_sel_q] <= 1'b0;
          rd_sel_q               <= ~rd_sel_q;
          beat_q                 <= 3'd0;
        end else begin
          beat_q <= beat_q + 3'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output buffer of two beats
  // --------------------------------------------------------------------------
  // Controlled by the residual handshake alone. It takes the beat that
  // leaves the serializer in the cycle in which res_ready falls, before the
  // stall holds the pipeline.
  logic        push;
  logic        pop;
  logic        head_valid_q;
  logic        head_last_q;
  logic [43:0] head_data_q;
  logic        skid_valid_q;
  logic        skid_last_q;
  logic [43:0] skid_data_q;
  logic        take;

  assign push = ser_valid & ~stall_q;
  assign pop  = res_valid & res_ready;
  assign take = ~head_valid_q | pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (take) begin
      head_valid_q <= skid_valid_q | push;
      skid_valid_q <= skid_valid_q & push;
    end else if (push) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      if (skid_valid_q) begin
        head_data_q <= skid_data_q;
        head_last_q <= skid_last_q;
      end else begin
        head_data_q <= ser_data;
        head_last_q <= ser_last;
      end
    end
    if ((take & skid_valid_q) | (~take & push)) begin
      skid_data_q <= ser_data;
      skid_last_q <= ser_last;
    end
  end

  assign res_valid = head_valid_q & rst_n;
  assign res_last  = res_valid & head_last_q;

  for (genvar i = 0; i < 4; i++) begin : g_sample
    assign res_data[16*i +: 16] = {{5{head_data_q[11*i+10]}}, head_data_q[11*i +: 11]};
  end

  assign ev_beat_out = pop;

  // --------------------------------------------------------------------------
  // TUs in the block
  // --------------------------------------------------------------------------
  logic [4:0] tu_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tu_count_q <= 5'd0;
    end else begin
      tu_count_q <= tu_count_q + 5'(tu_in) - 5'(pop & head_last_q);
    end
  end

  assign busy = (tu_count_q != 5'd0);

endmodule
