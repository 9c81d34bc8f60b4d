// ============================================================================
// beat_parity_check.sv
// Parity events of the input stage with beat_parity inverted
// ============================================================================

// A monitor rebuilds nz_parity_q and ev_parity_err of a copy whose
// beat_parity is inverted, from the input stage's own signals, and the
// proof holds its event equal to the stage's in every cycle. The three
// mutants that invert one lane's nonzero flag, or the XOR of two, all
// invert beat_parity, whose only loads are nz_parity_q and ev_parity_err.
module beat_parity_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall_q,
  input  logic        coef_valid,
  input  logic [63:0] coef_data,
  input  logic        coef_last,
  input  logic [16:0] coef_desc,
  input  logic        cfg_valid,
  input  logic [4:0]  cfg,
  input  logic [1:0]  strip_release,
  input  logic        col_issue,
  input  logic        row_issue
);

  logic ev_parity_err;

  itx_in u_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .stall_q       (stall_q),
    .scan_en       (1'b0),
    .coef_valid    (coef_valid),
    .coef_ready    (),
    .coef_data     (coef_data),
    .coef_last     (coef_last),
    .coef_desc     (coef_desc),
    .cfg_valid     (cfg_valid),
    .cfg           (cfg),
    .strip_release (strip_release),
    .col_issue     (col_issue),
    .row_issue     (row_issue),
    .beat_valid    (),
    .beat_data     (),
    .beat_row      (),
    .beat_strip    (),
    .beat_buf      (),
    .tu_log2_w     (),
    .tu_log2_h     (),
    .tu_kernel_h   (),
    .tu_kernel_v   (),
    .tu_sec_h      (),
    .tu_sec_v      (),
    .tu_bd10       (),
    .ev_tu_in      (),
    .ev_beat_in    (),
    .ev_parity_err (ev_parity_err),
    .ev_len_err    ()
  );

  // --------------------------------------------------------------------------
  // Mutant's parity register and event
  // --------------------------------------------------------------------------
  // The fault task inverts the flag only in beats that carry coef_last, a
  // change of a TU's parity that the proof must reject with a trace.
  logic flip;
  logic mutant_parity;
  logic mutant_nz_q;
  logic mutant_event;

`ifdef FAULT
  assign flip = u_in.last_q;
`else
  assign flip = 1'b1;
`endif

  assign mutant_parity = u_in.beat_parity ^ flip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mutant_nz_q <= 1'b0;
    end else if (!stall_q && u_in.valid_q) begin
      mutant_nz_q <= u_in.first_in_q ? mutant_parity : mutant_nz_q ^ mutant_parity;
    end
  end

  assign mutant_event = u_in.beat_new_q & u_in.tu_last_q & ~u_in.tu_len_err &
                        ~u_in.after_len_err_q & (mutant_nz_q ^ mutant_parity ^ u_in.cur_desc[16]);

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------
  // The two parity registers differ by the parity of the beats that the TU
  // has taken and the stage has not yet folded in. Rows per strip are even,
  // so row_q holds that parity within a TU.
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (!rst_n);
    end else begin
      assert (mutant_event == ev_parity_err);
`ifndef FAULT
      assert ((mutant_nz_q ^ u_in.nz_parity_q) == ((u_in.in_tu_q & u_in.row_q[0]) ^ u_in.valid_q));
      assert (!(u_in.valid_q && u_in.tu_last_q && u_in.in_tu_q));
      assert (!(u_in.valid_q && u_in.first_in_q) || (u_in.in_tu_q && u_in.row_q == 5'd1));
`endif
    end
  end

endmodule
