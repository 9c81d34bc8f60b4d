// ============================================================================
// itx_ksel.sv
// Kernel type selection for both directions
// ============================================================================

module itx_ksel (
  input  logic [2:0] log2_w,
  input  logic [2:0] log2_h,
  input  logic       intra,
  input  logic       chroma,
  input  logic       sec_h,
  input  logic       sec_v,
  input  logic       exp_sel,
  input  logic       exp_h,
  input  logic       exp_v,
  input  logic       pbt,
  input  logic [1:0] pos,
  input  logic       parity,
  input  logic       sec_en,
  input  logic       ist_en,
  input  logic       exp_en,
  input  logic       pbt_en,
  output logic [1:0] kernel_h,
  output logic [1:0] kernel_v,
  output logic       sec_h_on,
  output logic       sec_v_on
);

  // --------------------------------------------------------------------------
  // Kernel codes
  // --------------------------------------------------------------------------
  localparam logic [1:0] DCT2 = 2'd0;
  localparam logic [1:0] DST7 = 2'd1;
  localparam logic [1:0] DCT8 = 2'd2;
  localparam logic [1:0] SEC4 = 2'd3;

  logic size64;
  logic size4;
  logic sec_on;

  assign size64 = (log2_w == 3'd6) | (log2_h == 3'd6);
  assign size4  = (log2_w == 3'd2) & (log2_h == 3'd2);
  assign sec_on = intra & ~chroma & sec_en;

  // --------------------------------------------------------------------------
  // Rules in order of priority
  // --------------------------------------------------------------------------
  always_comb begin
    if (sec_on & size4) begin
      kernel_h = SEC4;
      kernel_v = SEC4;
    end else if (chroma | size64) begin
      kernel_h = DCT2;
      kernel_v = DCT2;
    end else if (exp_sel & exp_en) begin
      kernel_h = exp_h ? DCT8 : DST7;
      kernel_v = exp_v ? DCT8 : DST7;
    end else if (pbt & ~intra & pbt_en) begin
      kernel_h = pos[0] ? DST7 : DCT8;
      kernel_v = pos[1] ? DST7 : DCT8;
    end else if (intra & parity & ist_en) begin
      kernel_h = DST7;
      kernel_v = DST7;
    end else begin
      kernel_h = DCT2;
      kernel_v = DCT2;
    end
  end

  // --------------------------------------------------------------------------
  // Secondary transform
  // --------------------------------------------------------------------------
  // A 4x4 TU takes the 4x4 kernel in both directions instead, whatever its
  // flags, so the secondary unit passes it through unchanged.
  assign sec_h_on = sec_on & ~size4 & sec_h;
  assign sec_v_on = sec_on & ~size4 & sec_v;

endmodule
