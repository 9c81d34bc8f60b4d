// ============================================================================
// stall_cover.sv
// Stalls after a read of each SRAM bank
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Counters of one SRAM
// ----------------------------------------------------------------------------
// A read of bank B followed in the next cycle by stall_q counts as a stall
// after a read of B. If the next access of the same SRAM once the stall has
// ended is a read of the other bank, it also counts as a switch after the
// stall. The row engine reads an SRAM at most once in four cycles, so that
// read comes three unstalled cycles after the stall at the earliest. Cycles
// in reset are not counted.
module itx_stall_cover_sram #(
  parameter int SRAM = 0
) (
  input logic clk,
  input logic rst_n,
  input logic stall_q,
  input logic ce,
  input logic we,
  input logic bank
);

  longint stalls   [2] = '{0, 0};
  longint switches [2] = '{0, 0};
  bit     read_last;
  logic   read_bank;
  bit     after_stall = 1'b0;
  logic   stall_bank;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      read_last   = 1'b0;
      after_stall = 1'b0;
    end else begin
      if (after_stall && stall_q === 1'b0 && ce === 1'b1) begin
        after_stall = 1'b0;
        if (we === 1'b0 && bank === ~stall_bank)
          switches[stall_bank]++;
      end
      if (read_last && stall_q === 1'b1) begin
        stalls[read_bank]++;
        after_stall = 1'b1;
        stall_bank  = read_bank;
      end
      read_last = (ce === 1'b1 && we === 1'b0 && !$isunknown(bank));
      read_bank = bank;
    end
  end

  final begin
    for (int b = 0; b < 2; b++)
      $display("STALL_COVER sram %0d bank %0d stalls after a read %0d, then the other bank read %0d",
               SRAM, b, stalls[b], switches[b]);
  end

endmodule

// ----------------------------------------------------------------------------
// Every SRAM of the transpose buffer
// ----------------------------------------------------------------------------
module itx_stall_cover (
  input logic       clk,
  input logic       rst_n,
  input logic       stall_q,
  input logic [3:0] ce,
  input logic [3:0] we,
  input logic [3:0] bank
);

  for (genvar s = 0; s < 4; s++) begin : g_sram
    itx_stall_cover_sram #(.SRAM(s)) u_cover (
      .clk     (clk),
      .rst_n   (rst_n),
      .stall_q (stall_q),
      .ce      (ce[s]),
      .we      (we[s]),
      .bank    (bank[s])
    );
  end

endmodule

bind itx_tbuf itx_stall_cover u_stall_cover (
  .clk     (g_sram[0].u_sram.clk),
  .rst_n   (rst_n),
  .stall_q (stall_q),
  .ce      ({g_sram[3].u_sram.ce_in, g_sram[2].u_sram.ce_in, g_sram[1].u_sram.ce_in, g_sram[0].u_sram.ce_in}),
  .we      ({g_sram[3].u_sram.we_in, g_sram[2].u_sram.we_in, g_sram[1].u_sram.we_in, g_sram[0].u_sram.we_in}),
  .bank    ({g_sram[3].u_sram.addr_in[7], g_sram[2].u_sram.addr_in[7], g_sram[1].u_sram.addr_in[7],
             g_sram[0].u_sram.addr_in[7]})
);
