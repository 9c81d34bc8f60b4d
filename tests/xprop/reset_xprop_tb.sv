// ============================================================================
// reset_xprop_tb.sv
// Control outputs of a netlist after reset from unknown
// ============================================================================

`timescale 1ns/1ps

module reset_xprop_tb;
  localparam real CORE_PERIOD  = 0.941;
  localparam real CFG_PERIOD   = 4.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  SETTLE       = 3;
  localparam int  AFTER_CYCLES = 64;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic core_clk   = 1'b0;
  logic cfg_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CFG_PERIOD / 2)  cfg_clk  = ~cfg_clk;

  // --------------------------------------------------------------------------
  // Block
  // --------------------------------------------------------------------------
  // Every register and SRAM word starts unknown. The sink holds res_ready
  // low through and after reset, and no source offers anything.
  wire        coef_ready;
  wire        res_valid;
  wire [63:0] res_data;
  wire        res_last;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  avs3_itx dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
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
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Reset sequence
  // --------------------------------------------------------------------------
  // Each reset is held for its minimum length, four rising edges of its own
  // clock, and released at the following falling edge.
  bit core_in_reset = 1'b1;
  bit cfg_in_reset  = 1'b1;
  bit core_out      = 1'b0;
  bit cfg_out       = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n    = 1'b1;
    core_in_reset = 1'b0;
    repeat (SETTLE) @(posedge core_clk);
    core_out = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n    = 1'b1;
    cfg_in_reset = 1'b0;
    repeat (SETTLE) @(posedge cfg_clk);
    cfg_out = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks at each falling edge
  // --------------------------------------------------------------------------
  int errors        = 0;
  int core_checks   = 0;
  int cfg_checks    = 0;
  int ready_cycle   = -1;
  int core_cycle    = 0;

  task automatic report(string message);
    if (errors < 20) begin
      $display("XPROP %0.3f ns: %s", $realtime, message);
    end
    errors++;
  endtask

  always @(negedge core_clk) begin
    core_cycle++;
    if (core_in_reset) begin
      if (res_valid !== 1'b0) report($sformatf("res_valid is %b in core reset", res_valid));
      if (coef_ready !== 1'b0) report($sformatf("coef_ready is %b in core reset", coef_ready));
    end
    if (core_out) begin
      core_checks++;
      if ($isunknown(coef_ready)) report("coef_ready unknown after core reset");
      if ($isunknown(res_valid)) report("res_valid unknown after core reset");
      if ($isunknown(res_last)) report("res_last unknown after core reset");
      if (res_valid !== 1'b0) report($sformatf("res_valid is %b with no TU offered", res_valid));
      if (coef_ready === 1'b1 && ready_cycle < 0) ready_cycle = core_cycle;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_in_reset && reg_ack !== 1'b0) report($sformatf("reg_ack is %b in configuration reset", reg_ack));
    if (cfg_out) begin
      cfg_checks++;
      if ($isunknown(reg_ack)) report("reg_ack unknown after configuration reset");
      if (reg_ack !== 1'b0) report($sformatf("reg_ack is %b with no request", reg_ack));
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  // coef_ready must rise once the configuration has crossed to the core,
  // because no TU holds the input stage.
  initial begin
    wait (core_out && cfg_out);
    repeat (AFTER_CYCLES) @(posedge cfg_clk);
    if (ready_cycle < 0) begin
      report("coef_ready never rose after reset");
    end
    $display("XPROP core checks %0d, configuration checks %0d, coef_ready high from core cycle %0d",
             core_checks, cfg_checks, ready_cycle);
    if (errors > 0) begin
      $error("XPROP FAIL: %0d errors", errors);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end
endmodule
