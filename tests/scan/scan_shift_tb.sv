// ============================================================================
// scan_shift_tb.sv
// Shift-mode testbench of the stitched netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam real PERIOD = 5.0;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // cfg_clk runs half a period behind core_clk. A flop of the wrong domain
  // inside a chain then shifts half a cycle early or late, and its chain
  // fails.
  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b1;
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) cfg_clk  = ~cfg_clk;

  // --------------------------------------------------------------------------
  // Block
  // --------------------------------------------------------------------------
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         coef_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  wire         res_last;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  avs3_itx dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (1'b1),
    .coef_valid (1'b0),
    .coef_ready (coef_ready),
    .coef_data  (64'd0),
    .coef_last  (1'b0),
    .coef_desc  (17'd0),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_data   (res_data),
    .res_last   (res_last),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (6'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // Bit k enters after rising edge k and is expected at scan_out just before
  // rising edge k + LATENCY + 1, inverted where the chain inverts. Every
  // chain shifts at least its own length of pattern out.
  bit sent    [CHAIN_COUNT][$];
  int checked [CHAIN_COUNT];
  int errors  [CHAIN_COUNT];

  function automatic int domain_cycles(bit cfg);
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if ((chain == CFG_CHAIN) == cfg && LATENCY[chain] > longest) begin
        longest = LATENCY[chain];
      end
    end
    return 2 * longest + 8;
  endfunction

  task automatic shift_domain(bit cfg);
    int cycles = domain_cycles(cfg);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cfg) begin
        @(posedge cfg_clk);
      end else begin
        @(posedge core_clk);
      end
      #1.0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if ((chain == CFG_CHAIN) == cfg) begin
          bit value = 1'($urandom);
          sent[chain].push_back(value);
          scan_in[chain] = value;
        end
      end
      #(PERIOD - 1.5);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if ((chain == CFG_CHAIN) == cfg && cycle >= LATENCY[chain]) begin
          logic expected = sent[chain][cycle - LATENCY[chain]] ^ INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
    end
  endtask

  initial begin
    int failed = 0;
    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %2d: %5d cycles, %5d bits checked, %5d errors", chain, LATENCY[chain], checked[chain], errors[chain]);
      if (errors[chain] > 0 || checked[chain] < LATENCY[chain]) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $error("SCAN FAIL: %0d chains", failed);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $error("SCAN FAIL: time-out");
    $finish;
  end
endmodule
