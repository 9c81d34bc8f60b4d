// ============================================================================
// itx_kgen.sv
// Kernel entry generator from the distinct magnitudes
// ============================================================================

module itx_kgen #(
  parameter int ENTRIES  = 6,
  parameter bit ROW_MODE = 1'b0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      stall_q,
  input  logic                      scan_en,

  input  logic                      adv,
  input  logic                      first,
  input  logic [6:0]                base,
  input  logic [2:0]                log2_n,
  input  logic [1:0]                kernel,

  input  logic                      ent_first,
  input  logic [2:0]                ent_log2_n,
  input  logic [1:0]                ent_kernel,
  output logic [ENTRIES-1:0]        ent_sign,
  output logic [ENTRIES-1:0][6:0]   ent_mag
);

  // Entry T[k][n] of the trigonometric kernels is the sine or cosine of a
  // multiple of one angle step. Each entry keeps that multiple as a phase,
  // which advances by a fixed step per frequency k and folds to an index of
  // the tables C[0:64] and S_N[0:N] of the specification, and a sign. The
  // 4x4 intra luma kernel has no such structure, so its phase is k alone.
  //
  //   DCT-II    phase k(2n+1)64/N mod 256,          C[] with quadrant fold
  //   DST-VII   phase (2k+1)(n+1) mod 4N+2,          S_N[] with half fold
  //   DCT-VIII  phase (2k+1)(2n+1)/2 + N mod 4N+2,  S_N[] with half fold
  //   SEC4      phase k, never wraps,               A[k][e mod 4] with sign
  //
  // The column engine gives entries for output rows base+e, the row engine
  // for output columns (base+e) mod N. A SEC4 entry takes n = e mod 4 as a
  // constant, which holds because a 4x4 TU is a single column group from row
  // 0 and every row group starts at a multiple of 4 lanes.

  localparam logic [1:0] DCT2 = 2'd0;
  localparam logic [1:0] SEC4 = 2'd3;

  // Only the entries that a 4x4 TU uses carry the SEC4 table, so the others
  // keep 6-bit magnitudes and their products stay narrow.
  localparam int SEC4_ENTRIES = ROW_MODE ? 8 : 4;

  // --------------------------------------------------------------------------
  // Distinct magnitudes
  // --------------------------------------------------------------------------
  function automatic logic [5:0] c_mag(input logic [6:0] i);
    logic [5:0] m;
    case (i)
      7'd0 : m = 6'd45;
      7'd1 : m = 6'd45;
      7'd2 : m = 6'd45;
      7'd3 : m = 6'd45;
      7'd4 : m = 6'd45;
      7'd5 : m = 6'd45;
      7'd6 : m = 6'd45;
      7'd7 : m = 6'd45;
      7'd8 : m = 6'd44;
      7'd9 : m = 6'd44;
      7'd10: m = 6'd44;
      7'd11: m = 6'd44;
      7'd12: m = 6'd43;
      7'd13: m = 6'd43;
      7'd14: m = 6'd43;
      7'd15: m = 6'd42;
      7'd16: m = 6'd42;
      7'd17: m = 6'd41;
      7'd18: m = 6'd41;
      7'd19: m = 6'd40;
      7'd20: m = 6'd40;
      7'd21: m = 6'd39;
      7'd22: m = 6'd39;
      7'd23: m = 6'd38;
      7'd24: m = 6'd38;
      7'd25: m = 6'd37;
      7'd26: m = 6'd36;
      7'd27: m = 6'd36;
      7'd28: m = 6'd35;
      7'd29: m = 6'd34;
      7'd30: m = 6'd34;
      7'd31: m = 6'd33;
      7'd32: m = 6'd32;
      7'd33: m = 6'd31;
      7'd34: m = 6'd30;
      7'd35: m = 6'd30;
      7'd36: m = 6'd29;
      7'd37: m = 6'd28;
      7'd38: m = 6'd27;
      7'd39: m = 6'd26;
      7'd40: m = 6'd25;
      7'd41: m = 6'd24;
      7'd42: m = 6'd23;
      7'd43: m = 6'd22;
      7'd44: m = 6'd21;
      7'd45: m = 6'd20;
      7'd46: m = 6'd19;
      7'd47: m = 6'd18;
      7'd48: m = 6'd17;
      7'd49: m = 6'd16;
      7'd50: m = 6'd15;
      7'd51: m = 6'd14;
      7'd52: m = 6'd13;
      7'd53: m = 6'd12;
      7'd54: m = 6'd11;
      7'd55: m = 6'd10;
      7'd56: m = 6'd9;
      7'd57: m = 6'd8;
      7'd58: m = 6'd7;
      7'd59: m = 6'd6;
      7'd60: m = 6'd4;
      7'd61: m = 6'd3;
      7'd62: m = 6'd2;
      7'd63: m = 6'd1;
      7'd64: m = 6'd0 ;
      default: m = 6'd0;
    endcase
    return m;
  endfunction

  function automatic logic [5:0] s4_mag(input logic [5:0] j);
    logic [5:0] m;
    case (j)
      6'd0 : m = 6'd0;
      6'd1 : m = 6'd15;
      6'd2 : m = 6'd27;
      6'd3 : m = 6'd37;
      6'd4 : m = 6'd42;
      default: m = 6'd0;
    endcase
    return m;
  endfunction

  function automatic logic [5:0] s8_mag(input logic [5:0] j);
    logic [5:0] m;
    case (j)
      6'd0 : m = 6'd0;
      6'd1 : m = 6'd8;
      6'd2 : m = 6'd16;
      6'd3 : m = 6'd23;
      6'd4 : m = 6'd30;
      6'd5 : m = 6'd35;
      6'd6 : m = 6'd39;
      6'd7 : m = 6'd42;
      6'd8 : m = 6'd44;
      default: m = 6'd0;
    endcase
    return m;
  endfunction

  function automatic logic [5:0] s16_mag(input logic [5:0] j);
    logic [5:0] m;
    case (j)
      6'd0 : m = 6'd0;
      6'd1 : m = 6'd4;
      6'd2 : m = 6'd8;
      6'd3 : m = 6'd13;
      6'd4 : m = 6'd17;
      6'd5 : m = 6'd20;
      6'd6 : m = 6'd24;
      6'd7 : m = 6'd28;
      6'd8 : m = 6'd31;
      6'd9 : m = 6'd34;
      6'd10: m = 6'd36;
      6'd11: m = 6'd39;
      6'd12: m = 6'd41;
      6'd13: m = 6'd42;
      6'd14: m = 6'd43;
      6'd15: m = 6'd44;
      6'd16: m = 6'd45;
      default: m = 6'd0;
    endcase
    return m;
  endfunction

  function automatic logic [5:0] s32_mag(input logic [5:0] j);
    logic [5:0] m;
    case (j)
      6'd0 : m = 6'd0;
      6'd1 : m = 6'd2;
      6'd2 : m = 6'd4;
      6'd3 : m = 6'd6;
      6'd4 : m = 6'd9;
      6'd5 : m = 6'd11;
      6'd6 : m = 6'd13;
      6'd7 : m = 6'd15;
      6'd8 : m = 6'd17;
      6'd9 : m = 6'd19;
      6'd10: m = 6'd21;
      6'd11: m = 6'd23;
      6'd12: m = 6'd25;
      6'd13: m = 6'd26;
      6'd14: m = 6'd28;
      6'd15: m = 6'd30;
      6'd16: m = 6'd31;
      6'd17: m = 6'd33;
      6'd18: m = 6'd34;
      6'd19: m = 6'd36;
      6'd20: m = 6'd37;
      6'd21: m = 6'd38;
      6'd22: m = 6'd39;
      6'd23: m = 6'd40;
      6'd24: m = 6'd41;
      6'd25: m = 6'd42;
      6'd26: m = 6'd43;
      6'd27: m = 6'd43;
      6'd28: m = 6'd44;
      6'd29: m = 6'd44;
      6'd30: m = 6'd45;
      6'd31: m = 6'd45;
      6'd32: m = 6'd45;
      default: m = 6'd0;
    endcase
    return m;
  endfunction

  function automatic logic [5:0] s_mag(input logic [2:0] ln, input logic [5:0] j);
    case (ln)
      3'd2:    s_mag = s4_mag(j);
      3'd3:    s_mag = s8_mag(j);
      3'd4:    s_mag = s16_mag(j);
      default: s_mag = s32_mag(j);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // 4x4 intra luma kernel A[k][n], sign and magnitude
  // --------------------------------------------------------------------------
  function automatic logic [7:0] sec4_entry(input logic [1:0] k, input logic [1:0] n);
    logic [7:0] a;
    case ({k, n})
      4'd0 : a = {1'b0, 7'd34};
      4'd1 : a = {1'b0, 7'd58};
      4'd2 : a = {1'b0, 7'd72};
      4'd3 : a = {1'b0, 7'd81};
      4'd4 : a = {1'b0, 7'd77};
      4'd5 : a = {1'b0, 7'd69};
      4'd6 : a = {1'b1, 7'd7};
      4'd7 : a = {1'b1, 7'd75};
      4'd8 : a = {1'b0, 7'd79};
      4'd9 : a = {1'b1, 7'd33};
      4'd10: a = {1'b1, 7'd75};
      4'd11: a = {1'b0, 7'd58};
      4'd12: a = {1'b0, 7'd55};
      4'd13: a = {1'b1, 7'd84};
      4'd14: a = {1'b0, 7'd73};
      default: a = {1'b1, 7'd28};
    endcase
    return a;
  endfunction

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  logic gclk;

  itx_clock_gate u_cg (
    .clk     (clk),
    .en      ((adv & ~stall_q) | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Phase and step of each entry
  // --------------------------------------------------------------------------
  logic [6:0] size_n;
  logic [8:0] modulus;

  assign size_n    = 7'd1 << log2_n;
  assign modulus   = (kernel == DCT2) ? 9'd256 : ({2'b00, size_n} << 2) + 9'd2;

  logic [ENTRIES-1:0][7:0] phase_q;
  logic [ENTRIES-1:0][7:0] step_q;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_phase
    logic [6:0] n;
    logic [7:0] start;
    logic [7:0] step;
    logic [8:0] sum;
    logic [7:0] wrapped;

    if (ROW_MODE) begin : g_row
      assign n = (base + 7'(e)) & (size_n - 7'd1);
    end else begin : g_col
      assign n = base + 7'(e);
    end

    always_comb begin
      case (kernel)
        DCT2: begin
          start = 8'd0;
          step  = 8'({n, 1'b1} << (3'd6 - log2_n));
        end
        2'd1: begin
          start = 8'(n) + 8'd1;
          step  = 8'({n, 1'b0}) + 8'd2;
        end
        SEC4: begin
          start = 8'd0;
          step  = 8'd1;
        end
        default: begin
          start = 8'(n) + 8'(size_n) + 8'd1;
          step  = 8'({n, 1'b1});
        end
      endcase
    end

    assign sum     = 9'(phase_q[e]) + 9'(step_q[e]);
    assign wrapped = (sum >= modulus) ? 8'(sum - modulus) : sum[7:0];

    always_ff @(posedge gclk) begin
      if (first) begin
        phase_q[e] <= start;
        step_q[e]  <= step;
      end else begin
        phase_q[e] <= wrapped;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fold to table index and sign
  // --------------------------------------------------------------------------
  logic [6:0] ent_size;
  logic [7:0] half_period;

  assign ent_size    = 7'd1 << ent_log2_n;
  assign half_period = {ent_size, 1'b1};

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [7:0] q;
    logic [6:0] c_index;
    logic       over;
    logic [7:0] q_half;
    logic [5:0] s_index;

    assign q       = phase_q[e];
    assign c_index = q[6] ? 7'd64 - 7'(q[5:0]) : 7'(q[5:0]);
    assign over    = q >= half_period;
    assign q_half  = over ? q - half_period : q;
    assign s_index = (q_half > 8'(ent_size)) ? 6'(half_period - q_half) : q_half[5:0];

    always_comb begin
      if (ent_kernel == DCT2) begin
        if (ent_first) begin
          ent_sign[e] = 1'b0;
          ent_mag[e]  = 7'd32;
        end else begin
          ent_sign[e] = q[7] ^ q[6];
          ent_mag[e]  = {1'b0, c_mag(c_index)};
        end
      end else if ((ent_kernel == SEC4) && (e < SEC4_ENTRIES)) begin
        {ent_sign[e], ent_mag[e]} = sec4_entry(q[1:0], 2'(e));
      end else begin
        ent_sign[e] = over;
        ent_mag[e]  = {1'b0, s_mag(ent_log2_n, s_index)};
      end
    end
  end

endmodule
