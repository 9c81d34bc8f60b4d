// ============================================================================
// bank_gates.sv
// Clock edges and accesses of each SRAM bank
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Counters of one bank
// ----------------------------------------------------------------------------
// An access is a rising edge of the ungated clock with ce_in high at the
// macro's pin. A gated edge is a rise of the macro's clock pin to 1. Both
// are flagged within a cycle and compared at the following falling edge of
// the ungated clock, so an edge without an access and an access without an
// edge are counted apart from the totals.
module itx_bank_gate_counter #(
  parameter int BANK = 0
) (
  input logic clk,
  input logic bank_clk,
  input logic bank_ce
);

  longint edges    = 0;
  longint accesses = 0;
  longint unknown  = 0;
  longint extra    = 0;
  longint missing  = 0;
  bit     edge_seen;
  bit     access_seen;

  always @(posedge clk) begin
    if (bank_ce === 1'b1) begin
      accesses++;
      access_seen = 1'b1;
    end
  end

  always @(posedge bank_clk) begin
    if (bank_clk === 1'b1) begin
      edges++;
      edge_seen = 1'b1;
    end else begin
      unknown++;
    end
  end

  always @(negedge clk) begin
    if (edge_seen && !access_seen)
      extra++;
    if (access_seen && !edge_seen)
      missing++;
    edge_seen   = 1'b0;
    access_seen = 1'b0;
  end

  final begin
    $display("BANK_GATES %m bank %0d edges %0d accesses %0d extra %0d missing %0d unknown %0d",
             BANK, edges, accesses, extra, missing, unknown);
  end

endmodule

// ----------------------------------------------------------------------------
// Both banks of a wrapper
// ----------------------------------------------------------------------------
module itx_bank_gates (
  input logic       clk,
  input logic [1:0] bank_clk,
  input logic [1:0] bank_ce
);

  itx_bank_gate_counter #(.BANK(0)) u_bank0 (
    .clk      (clk),
    .bank_clk (bank_clk[0]),
    .bank_ce  (bank_ce[0])
  );

  itx_bank_gate_counter #(.BANK(1)) u_bank1 (
    .clk      (clk),
    .bank_clk (bank_clk[1]),
    .bank_ce  (bank_ce[1])
  );

endmodule

bind itx_sram itx_bank_gates u_bank_gates (
  .clk      (clk),
  .bank_clk ({g_bank[1].u_mem.clk, g_bank[0].u_mem.clk}),
  .bank_ce  ({g_bank[1].u_mem.ce_in, g_bank[0].u_mem.ce_in})
);
