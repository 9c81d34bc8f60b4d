// ============================================================================
// itx_sram_bench.sv
// Two-bank SRAM wrapper against the 256x64 macro model
// ============================================================================

`timescale 1ns/1ps

module itx_sram_bench;

  localparam int WORDS       = 256;
  localparam int HALF        = 128;
  localparam int RANDOM_OPS  = 20000;
  localparam int MAX_ERRORS  = 20;

  // ==========================================================================
  // Clock and stimulus
  // ==========================================================================
  logic        clk = 1'b0;
  logic        test_en;
  logic        ce_in;
  logic        we_in;
  logic [7:0]  addr_in;
  logic [63:0] wd_in;
  logic [63:0] rd_out;
  logic [63:0] ref_rd_out;

  always #0.5 clk = ~clk;

  itx_sram u_dut (
    .clk     (clk),
    .test_en (test_en),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

  fakeram_256x64 u_ref (
    .rd_out  (ref_rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  // ==========================================================================
  // Counts
  // ==========================================================================
  int errors         = 0;
  int checks         = 0;
  int held_checks    = 0;
  int reads  [WORDS];
  int writes [WORDS];
  int alternate_reads = 0;
  int read_then_write = 0;
  int write_then_read = 0;
  int held_reads      = 0;
  int scan_reads      = 0;
  bit report_failed   = 0;

  // ==========================================================================
  // Comparison
  // ==========================================================================
  // Inputs change at the falling edge and are sampled at the rising one.
  // After an access the wrapper must give what the 256x64 model gives. In
  // cycles without ce_in the model turns unknown, so the wrapper is held to
  // the word that the model returned on the last access.
  bit          last_ce;
  bit          last_we;
  logic [7:0]  last_addr;
  bit          last_test_en;
  bit          held_valid = 1'b0;
  logic [63:0] held_word;
  int          idle_run   = 0;
  bit          last_was_read;

  always @(posedge clk) begin
    last_ce      <= ce_in;
    last_we      <= we_in;
    last_addr    <= addr_in;
    last_test_en <= test_en;
  end

  task automatic mismatch(string what, logic [63:0] expected);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.1f ns: %s, wrapper 0x%016h, expected 0x%016h (last access 0x%02h, %0d idle cycles)",
               $realtime, what, rd_out, expected, last_addr, idle_run);
  endtask

  always @(negedge clk) begin
    if (last_ce === 1'b1) begin
      idle_run   = 0;
      held_word  = ref_rd_out;
      held_valid = !$isunknown(ref_rd_out);
      checks++;
      if (rd_out !== ref_rd_out)
        mismatch(last_we ? "data after a write" : "read data", ref_rd_out);
    end else if (last_ce === 1'b0) begin
      idle_run++;
      // Gates open in test mode, so a bank that is clocked without ce_in
      // loses its outputs as the macro does.
      if (last_test_en)
        held_valid = 1'b0;
      if (held_valid) begin
        held_checks++;
        if (idle_run == 1 && last_was_read)
          held_reads++;
        if (rd_out !== held_word)
          mismatch("held data", held_word);
      end
    end
  end

  // ==========================================================================
  // Access helpers
  // ==========================================================================
  // Each drives one cycle from the falling edge. An idle cycle puts a
  // random address and data on the pins, which the wrapper must ignore.
  task automatic access(bit we, logic [7:0] addr, logic [63:0] data);
    @(negedge clk);
    if (ce_in === 1'b1 && we_in === 1'b0 && !we && addr[7] != addr_in[7])
      alternate_reads++;
    if (ce_in === 1'b1 && we_in === 1'b0 && we && addr == addr_in)
      read_then_write++;
    if (ce_in === 1'b1 && we_in === 1'b1 && !we && addr == addr_in)
      write_then_read++;
    ce_in   = 1'b1;
    we_in   = we;
    addr_in = addr;
    wd_in   = data;
    if (we)
      writes[addr]++;
    else
      reads[addr]++;
    if (test_en && !we)
      scan_reads++;
    last_was_read  = !we;
  endtask

  task automatic read(logic [7:0] addr);
    access(1'b0, addr, {$urandom, $urandom});
  endtask

  task automatic write(logic [7:0] addr, logic [63:0] data);
    access(1'b1, addr, data);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      ce_in   = 1'b0;
      we_in   = 1'($urandom);
      addr_in = 8'($urandom);
      wd_in   = {$urandom, $urandom};
    end
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // ==========================================================================
  // Sequences
  // ==========================================================================
  int unsigned seed = 1;
  int          order [WORDS];

  task automatic shuffle_order();
    foreach (order[i])
      order[i] = i;
    order.shuffle();
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_en = 1'b0;
    ce_in   = 1'b0;
    we_in   = 1'b0;
    addr_in = '0;
    wd_in   = '0;
    repeat (3) @(negedge clk);

    // Fill, in a random order with gaps
    shuffle_order();
    foreach (order[i]) begin
      write(8'(order[i]), random_word());
      if ($urandom_range(3) == 0)
        idle($urandom_range(1, 3));
    end

    // Every word read, banks taken in turn
    for (int i = 0; i < HALF; i++) begin
      read(8'(i));
      read(8'(i + HALF));
    end
    for (int i = HALF - 1; i >= 0; i--) begin
      read(8'(i + HALF));
      read(8'(i));
    end

    // Alternate banks back to back, at random addresses
    for (int i = 0; i < 2000; i++)
      read({i[0], 7'($urandom)});

    // Read and write of one address, in both orders and both banks
    shuffle_order();
    foreach (order[i]) begin
      automatic logic [7:0] addr = 8'(order[i]);
      read(addr);
      write(addr, random_word());
      read(addr);
      if ($urandom_range(1))
        idle(1);
      write(addr, random_word());
      read(addr);
      read(addr ^ 8'h80);
    end

    // Idle cycles between a read and the next access
    for (int i = 0; i < 3000; i++) begin
      automatic logic [7:0] addr = 8'($urandom);
      read(addr);
      idle($urandom_range(1, 6));
      case ($urandom_range(3))
        0: read(addr ^ 8'h80);
        1: read({addr[7], 7'($urandom)});
        2: write({~addr[7], 7'($urandom)}, random_word());
        default: write(addr, random_word());
      endcase
      if ($urandom_range(1))
        idle($urandom_range(1, 3));
    end

    // Random traffic
    for (int i = 0; i < RANDOM_OPS; i++) begin
      case ($urandom_range(9))
        0, 1:    idle($urandom_range(1, 4));
        2, 3:    write(8'($urandom), random_word());
        default: read(8'($urandom));
      endcase
    end

    // Scan mode: both gates open, read data checked in the cycle after
    // each access only
    idle(1);
    @(negedge clk);
    test_en = 1'b1;
    for (int i = 0; i < 500; i++)
      if ($urandom_range(3) == 0)
        idle(1);
      else
        read(8'($urandom));
    idle(2);
    @(negedge clk);
    test_en = 1'b0;
    idle(2);

    report();
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================
  function automatic void fail_line(string what);
    report_failed = 1;
    $display("BENCH FAIL: %s", what);
  endfunction

  task automatic report();
    int unread    = 0;
    int unwritten = 0;
    foreach (reads[a]) begin
      if (reads[a] == 0)
        unread++;
      if (writes[a] == 0)
        unwritten++;
    end
    $display("COVER every address: %0d of %0d read, %0d of %0d written", WORDS - unread, WORDS,
             WORDS - unwritten, WORDS);
    $display("COVER reads in alternate banks back to back: %0d", alternate_reads);
    $display("COVER read then write of one address: %0d, write then read: %0d", read_then_write,
             write_then_read);
    $display("COVER reads followed by idle cycles: %0d, held-data checks %0d", held_reads, held_checks);
    $display("COVER reads in scan mode: %0d", scan_reads);
    if (unread != 0 || unwritten != 0)
      fail_line("an address was not read or not written");
    if (alternate_reads == 0 || read_then_write == 0 || write_then_read == 0 || held_reads == 0 ||
        scan_reads == 0)
      fail_line("a sequence was not reached");
    if (errors != 0)
      $display("BENCH FAIL: %0d mismatches in %0d checks and %0d held-data checks", errors, checks,
               held_checks);
    else if (!report_failed)
      $display("BENCH PASS: %0d checks and %0d held-data checks, seed %0d", checks, held_checks, seed);
  endtask

endmodule
