// ============================================================================
// clock_activity.sv
// Clock edges of the column engine's gates
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Edge and value-change counters
// ----------------------------------------------------------------------------
// Group registers change only at rising edges, so a change is seen by
// comparing the value at each falling edge of the core clock with the one
// at the falling edge before. A change in a cycle without an edge of the
// group's gate is counted apart as ungated.
module itx_clock_activity #(
  parameter int    BC_BITS  = 1,
  parameter int    PR_BITS  = 1,
  parameter string GATES    = "real",
  parameter real   START_NS = 7877.0,
  parameter real   END_NS   = 28483.0
) (
  input logic               clk,
  input logic               gclk,
  input logic               bc_clk,
  input logic               pr_clk,
  input logic [BC_BITS-1:0] bc_value,
  input logic [PR_BITS-1:0] pr_value
);

  real start_ns = START_NS;
  real end_ns   = END_NS;

  initial begin
    void'($value$plusargs("activity_start_ns=%f", start_ns));
    void'($value$plusargs("activity_end_ns=%f", end_ns));
  end

  typedef struct {
    longint window;
    longint run;
  } count_t;

  count_t core;
  count_t gated;
  count_t bc_edges;
  count_t pr_edges;
  count_t bc_changes;
  count_t pr_changes;
  count_t bc_ungated;
  count_t pr_ungated;

  function automatic void bump(ref count_t count, input bit in_window);
    count.run++;
    if (in_window) begin
      count.window++;
    end
  endfunction

  function automatic bit now_in_window();
    return ($realtime >= start_ns) && ($realtime <= end_ns);
  endfunction

  // Rising edges
  bit in_window;
  bit bc_edge_seen;
  bit pr_edge_seen;

  always @(posedge clk) begin
    in_window = now_in_window();
    bump(core, in_window);
  end

  always @(posedge gclk) begin
    bump(gated, now_in_window());
  end

  always @(posedge bc_clk) begin
    bump(bc_edges, now_in_window());
    bc_edge_seen = 1'b1;
  end

  always @(posedge pr_clk) begin
    bump(pr_edges, now_in_window());
    pr_edge_seen = 1'b1;
  end

  // Value changes
  logic [BC_BITS-1:0] bc_last;
  logic [PR_BITS-1:0] pr_last;

  always @(negedge clk) begin
    if (bc_value !== bc_last) begin
      bump(bc_changes, in_window);
      if (!bc_edge_seen) bump(bc_ungated, in_window);
    end
    if (pr_value !== pr_last) begin
      bump(pr_changes, in_window);
      if (!pr_edge_seen) bump(pr_ungated, in_window);
    end
    bc_last      = bc_value;
    pr_last      = pr_value;
    bc_edge_seen = 1'b0;
    pr_edge_seen = 1'b0;
  end

  // Report
  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  function automatic void line(string kind, string name, count_t count);
    string label = {pad(kind, 7), " ", pad(name, 17)};
    $display("ACTIVITY %s window edges %6d of %6d core cycles", label, count.window, core.window);
    $display("ACTIVITY %s run    edges %6d of %6d core cycles", label, count.run, core.run);
  endfunction

  final begin
    $display("ACTIVITY gates %s window %0.3f ns to %0.3f ns", GATES, start_ns, end_ns);
    $display("ACTIVITY group   u_col_eng.u_cg_bc broadcast %0d flops", BC_BITS);
    $display("ACTIVITY group   u_col_eng.u_cg_pr product %0d flops", PR_BITS);
    line("clock",   "clk",               core);
    line("clock",   "u_col_eng.gclk",    gated);
    line("gate",    "u_col_eng.u_cg_bc", bc_edges);
    line("gate",    "u_col_eng.u_cg_pr", pr_edges);
    line("change",  "u_col_eng.u_cg_bc", bc_changes);
    line("change",  "u_col_eng.u_cg_pr", pr_changes);
    line("ungated", "u_col_eng.u_cg_bc", bc_ungated);
    line("ungated", "u_col_eng.u_cg_pr", pr_ungated);
  end

endmodule

`ifdef ITX_ACTIVITY_SHADOW

// ----------------------------------------------------------------------------
// Would-be gates of release 1.1
// ----------------------------------------------------------------------------
// Release 1.1 has neither gate, so both are built here from its own signals
// with the enables of release 1.5 and the same cell, below gclk.
module itx_gate_shadow (
  input  logic       gclk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       iss_valid_q,
  input  logic       rd_buf,
  input  logic [4:0] rd_row,
  input  logic       beat_valid,
  input  logic       beat_buf,
  input  logic [4:0] beat_row,
  input  logic       col_we,
  input  logic       col_buf,
  output logic       bc_clk,
  output logic       pr_clk
);

  logic rd_written;
  logic bc_written_q;
  logic bc_en;
  logic pr_en_q;

  assign rd_written = (beat_valid & (beat_buf == rd_buf) & (beat_row == rd_row) & (rd_row >= 5'd4)) |
                      (col_we & (col_buf == rd_buf) & (rd_row < 5'd4));
  assign bc_en      = iss_valid_q | bc_written_q;

  always_ff @(posedge gclk) begin
    bc_written_q <= rd_written | ~rst_n;
    pr_en_q      <= bc_en | ~rst_n;
  end

  itx_clock_gate u_cg_bc (
    .clk     (gclk),
    .en      (bc_en | ~rst_n),
    .test_en (scan_en),
    .gclk    (bc_clk)
  );

  itx_clock_gate u_cg_pr (
    .clk     (gclk),
    .en      (pr_en_q | ~rst_n),
    .test_en (scan_en),
    .gclk    (pr_clk)
  );

endmodule

bind itx_col_eng itx_gate_shadow u_gate_shadow (
  .gclk        (gclk),
  .rst_n       (rst_n),
  .scan_en     (scan_en),
  .iss_valid_q (iss_valid_q),
  .rd_buf      (rd_buf),
  .rd_row      (rd_row),
  .beat_valid  (u_strip_buf.beat_valid),
  .beat_buf    (u_strip_buf.beat_buf),
  .beat_row    (u_strip_buf.beat_row),
  .col_we      (u_strip_buf.col_we),
  .col_buf     (u_strip_buf.col_buf),
  .bc_clk      (),
  .pr_clk      ()
);

`define ITX_ACTIVITY_GATES "shadow"
`define ITX_ACTIVITY_BC_CLK u_gate_shadow.bc_clk
`define ITX_ACTIVITY_PR_CLK u_gate_shadow.pr_clk

`else

`define ITX_ACTIVITY_GATES "real"
`define ITX_ACTIVITY_BC_CLK bc_clk
`define ITX_ACTIVITY_PR_CLK pr_clk

`endif

// ----------------------------------------------------------------------------
// Monitor in the column engine
// ----------------------------------------------------------------------------
bind itx_col_eng itx_clock_activity #(
  .BC_BITS ($bits({a_first_q, a_last_q, a_x_q, a_sign_q, a_mag_q, a_n0_q, a_lw_q, a_lh_q,
                   a_strip_q, a_bank_q, a_base_q})),
  .PR_BITS ($bits({p_first_q, p_last_q, p_prod_q, p_sign_q, p_n0_q, p_lw_q, p_lh_q,
                   p_strip_q, p_bank_q, p_base_q})),
  .GATES   (`ITX_ACTIVITY_GATES)
) u_clock_activity (
  .clk      (clk),
  .gclk     (gclk),
  .bc_clk   (`ITX_ACTIVITY_BC_CLK),
  .pr_clk   (`ITX_ACTIVITY_PR_CLK),
  .bc_value ({a_first_q, a_last_q, a_x_q, a_sign_q, a_mag_q, a_n0_q, a_lw_q, a_lh_q,
              a_strip_q, a_bank_q, a_base_q}),
  .pr_value ({p_first_q, p_last_q, p_prod_q, p_sign_q, p_n0_q, p_lw_q, p_lh_q,
              p_strip_q, p_bank_q, p_base_q})
);
