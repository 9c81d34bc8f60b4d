// ============================================================================
// itx_tbuf_stall_bench.sv
// Transpose buffer reads across stalls at its ports
// ============================================================================

`timescale 1ns/1ps

module itx_tbuf_stall_bench;

  localparam int SRAMS       = 4;
  localparam int WORDS       = 256;
  localparam int MAX_STALL   = 5;
  localparam int REPEATS     = 8;
  localparam int RANDOM_OPS  = 20000;
  localparam int MAX_ERRORS  = 20;

  // ==========================================================================
  // Transpose buffer
  // ==========================================================================
  logic            clk = 1'b0;
  logic            rst_n;
  logic            stall_q;
  logic [1:0]      wr_en;
  logic            wr_bank;
  logic [1:0][7:0] wr_addr;
  logic [1:0][63:0] wr_data;
  logic [1:0]      rd_en;
  logic            rd_bank;
  logic [1:0][7:0] rd_addr;
  logic [1:0][63:0] rd_word;

  always #0.5 clk = ~clk;

  // The TU control is held idle. The SRAM ports do not depend on a granted
  // TU, so the bench writes and reads the words directly.
  itx_tbuf u_tbuf (
    .clk          (clk),
    .rst_n        (rst_n),
    .stall_q      (stall_q),
    .scan_en      (1'b0),
    .tu_req       (1'b0),
    .tu_words     (9'd0),
    .tu_log2_w    (3'd0),
    .tu_log2_h    (3'd0),
    .tu_kernel_h  (2'd0),
    .tu_bd10      (1'b0),
    .tu_gnt       (),
    .gnt_bank     (),
    .gnt_base     (),
    .col_idle     (1'b0),
    .pend_bank    (2'b00),
    .col_granted  (1'b0),
    .col_issue    (1'b0),
    .wr_due       (2'b00),
    .col_hold     (),
    .wr_en        (wr_en),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .row_tu_valid (),
    .row_log2_w   (),
    .row_log2_h   (),
    .row_kernel_h (),
    .row_bd10     (),
    .row_base     (),
    .row_bank     (),
    .row_tu_pop   (1'b0),
    .row_tu_done  (1'b0),
    .rd_en        (rd_en),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_word      (rd_word)
  );

  // ==========================================================================
  // Reference
  // ==========================================================================
  // SRAM 2b+p holds the rows of parity p in buffer bank b. Its depth bank is
  // address bit 7. A read taken at an unstalled edge returns on rd_word[p]
  // at the next unstalled edge, and rd_word[p] keeps that word until the
  // next read of parity p returns.
  logic [63:0] mem [SRAMS][WORDS];

  bit          pending        [2];
  logic [63:0] pending_word   [2];
  int          pending_sram   [2];
  logic [7:0]  pending_addr   [2];
  bit          expected_valid [2];
  logic [63:0] expected       [2];
  int          expected_sram  [2];
  logic [7:0]  expected_addr  [2];
  bit          returned       [2];
  int          stall_run      = 0;

  int errors       = 0;
  int checks       = 0;
  int held_checks  = 0;
  int bench_errors = 0;

  function automatic bit sram_read(int s);
    int p = s % 2;
    return rd_en[p] === 1'b1 && rd_bank === 1'(s / 2) && !(wr_en[p] === 1'b1 && wr_bank === 1'(s / 2));
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      pending = '{0, 0};
    end else if (stall_q === 1'b1) begin
      returned = '{0, 0};
      stall_run++;
    end else begin
      stall_run = 0;
      for (int p = 0; p < 2; p++) begin
        returned[p] = pending[p];
        if (pending[p]) begin
          expected_valid[p] = 1'b1;
          expected[p]       = pending_word[p];
          expected_sram[p]  = pending_sram[p];
          expected_addr[p]  = pending_addr[p];
        end
      end

      for (int s = 0; s < SRAMS; s++)
        if (rd_en[s % 2] === 1'b1 && rd_bank === 1'(s / 2) && wr_en[s % 2] === 1'b1 && wr_bank === 1'(s / 2)) begin
          bench_errors++;
          $display("ERROR %0.1f ns: bench drove a read and a write of SRAM %0d in one cycle", $realtime, s);
        end

      for (int p = 0; p < 2; p++) begin
        pending[p] = (rd_en[p] === 1'b1);
        if (pending[p]) begin
          pending_sram[p] = 2 * int'(rd_bank) + p;
          pending_addr[p] = rd_addr[p];
          pending_word[p] = mem[pending_sram[p]][rd_addr[p]];
        end
      end

      for (int p = 0; p < 2; p++)
        if (wr_en[p] === 1'b1)
          mem[2 * int'(wr_bank) + p][wr_addr[p]] = wr_data[p];
    end
  end

  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!expected_valid[p])
        continue;
      if (returned[p])
        checks++;
      else
        held_checks++;
      if ($isunknown(expected[p])) begin
        bench_errors++;
        if (bench_errors <= MAX_ERRORS)
          $display("ERROR %0.1f ns: bench read SRAM %0d address 0x%02h before writing it", $realtime,
                   expected_sram[p], expected_addr[p]);
      end
      if (rd_word[p] !== expected[p]) begin
        errors++;
        if (errors <= MAX_ERRORS)
          $display("ERROR %0.1f ns: rd_word[%0d] 0x%016h, expected 0x%016h (%s of SRAM %0d address 0x%02h, stall run %0d)",
                   $realtime, p, rd_word[p], expected[p], returned[p] ? "returned read" : "held word",
                   expected_sram[p], expected_addr[p], stall_run);
      end
    end
  end

  // ==========================================================================
  // Coverage
  // ==========================================================================
  // A stall after a read of SRAM s starts at the first stalled edge after an
  // unstalled edge that read s. A switch is a read of the other depth bank
  // of s at the first unstalled edge after that stall, binned by its length.
  longint stalls_after_read [SRAMS][2];
  longint switches          [SRAMS][2][MAX_STALL];
  longint longer_switches   = 0;
  longint alternate_reads   [SRAMS];
  longint stall_cycles      = 0;
  longint stall_runs        = 0;

  bit   read_last    [SRAMS];
  logic read_bank    [SRAMS];
  bit   in_stall     [SRAMS];
  logic stall_bank   [SRAMS];
  int   stall_length [SRAMS];
  bit   stalled_last = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      read_last    = '{default: 0};
      in_stall     = '{default: 0};
      stalled_last = 1'b0;
    end else if (stall_q === 1'b1) begin
      stall_cycles++;
      if (!stalled_last)
        stall_runs++;
      stalled_last = 1'b1;
      for (int s = 0; s < SRAMS; s++) begin
        if (read_last[s]) begin
          stalls_after_read[s][read_bank[s]]++;
          in_stall[s]     = 1'b1;
          stall_bank[s]   = read_bank[s];
          stall_length[s] = 1;
        end else if (in_stall[s]) begin
          stall_length[s]++;
        end
        read_last[s] = 1'b0;
      end
    end else begin
      stalled_last = 1'b0;
      for (int s = 0; s < SRAMS; s++) begin
        automatic bit   read_now = sram_read(s);
        automatic logic bank_now = rd_addr[s % 2][7];
        if (in_stall[s] && read_now && bank_now === ~stall_bank[s]) begin
          if (stall_length[s] <= MAX_STALL)
            switches[s][stall_bank[s]][stall_length[s] - 1]++;
          else
            longer_switches++;
        end
        if (read_last[s] && read_now && bank_now === ~read_bank[s])
          alternate_reads[s]++;
        in_stall[s]  = 1'b0;
        read_last[s] = read_now && !$isunknown(bank_now);
        read_bank[s] = bank_now;
      end
    end
  end

  // ==========================================================================
  // Cycles
  // ==========================================================================
  // Each cycle is driven from the falling edge. Idle ports carry random
  // addresses and data, which the buffer must ignore.
  typedef struct {
    bit               stall;
    logic [1:0]       rd_en;
    logic             rd_bank;
    logic [1:0][7:0]  rd_addr;
    logic [1:0]       wr_en;
    logic             wr_bank;
    logic [1:0][7:0]  wr_addr;
    logic [1:0][63:0] wr_data;
  } cycle_t;

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic cycle_t idle_cycle();
    cycle_t c;
    c.stall   = 1'b0;
    c.rd_en   = 2'b00;
    c.rd_bank = 1'($urandom);
    c.rd_addr = {8'($urandom), 8'($urandom)};
    c.wr_en   = 2'b00;
    c.wr_bank = 1'($urandom);
    c.wr_addr = {8'($urandom), 8'($urandom)};
    c.wr_data = {random_word(), random_word()};
    return c;
  endfunction

  function automatic cycle_t read_cycle(int s, logic [7:0] addr);
    cycle_t c = idle_cycle();
    c.rd_en[s % 2]   = 1'b1;
    c.rd_bank        = 1'(s / 2);
    c.rd_addr[s % 2] = addr;
    return c;
  endfunction

  // Read of both parities of one buffer bank
  function automatic cycle_t read_pair(bit bank, logic [7:0] addr0, logic [7:0] addr1);
    cycle_t c = idle_cycle();
    c.rd_en   = 2'b11;
    c.rd_bank = bank;
    c.rd_addr = {addr1, addr0};
    return c;
  endfunction

  function automatic cycle_t random_cycle();
    cycle_t c = idle_cycle();
    case ($urandom_range(9))
      0, 1:    ;
      2, 3:    c.wr_en = 2'($urandom_range(1, 3));
      default: c.rd_en = 2'($urandom_range(1, 3));
    endcase
    // A write of the other buffer bank beside some reads
    if (c.rd_en != 2'b00 && $urandom_range(2) == 0) begin
      c.wr_bank = ~c.rd_bank;
      c.wr_en   = 2'($urandom_range(1, 3));
    end
    return c;
  endfunction

  task automatic drive(cycle_t c, bit stall = 1'b0);
    @(negedge clk);
    stall_q = stall;
    rd_en   = c.rd_en;
    rd_bank = c.rd_bank;
    rd_addr = c.rd_addr;
    wr_en   = c.wr_en;
    wr_bank = c.wr_bank;
    wr_addr = c.wr_addr;
    wr_data = c.wr_data;
  endtask

  // Stalled cycles carry the access that follows them, as the row engine
  // holds its outputs, or random idle ports.
  task automatic stall(int cycles, cycle_t next, bit hold_next = 1'b1);
    repeat (cycles)
      drive(hold_next ? next : idle_cycle(), 1'b1);
  endtask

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
    foreach (mem[s, a])
      mem[s][a] = 'x;
    expected_valid = '{0, 0};
    returned       = '{0, 0};

    rst_n = 1'b0;
    repeat (4) drive(idle_cycle());
    @(negedge clk);
    rst_n = 1'b1;
    drive(idle_cycle());

    // Fill, both parities of a buffer bank at a time with short stalls
    for (int b = 0; b < 2; b++) begin
      automatic int other [WORDS];
      shuffle_order();
      other = order;
      shuffle_order();
      foreach (order[i]) begin
        automatic cycle_t c = idle_cycle();
        c.wr_en   = 2'b11;
        c.wr_bank = 1'(b);
        c.wr_addr = {8'(other[i]), 8'(order[i])};
        if ($urandom_range(7) == 0)
          stall($urandom_range(1, 3), c);
        drive(c);
      end
    end

    // Read of one depth bank, a stall of 1 to 5 cycles, and a read of the
    // other depth bank of the same SRAM in the first cycle after it
    for (int r = 0; r < REPEATS; r++)
      for (int s = 0; s < SRAMS; s++)
        for (int b = 0; b < 2; b++)
          for (int length = 1; length <= MAX_STALL; length++) begin
            automatic logic [7:0] first_addr = {1'(b), 7'($urandom)};
            automatic logic [7:0] next_addr  = {~1'(b), 7'($urandom)};
            automatic cycle_t     first      = read_cycle(s, first_addr);
            automatic cycle_t     next       = read_cycle(s, next_addr);
            // Odd repeats read both parities, the other one at random
            if (r % 2) begin
              first = read_pair(1'(s / 2), 8'($urandom), 8'($urandom));
              first.rd_addr[s % 2] = first_addr;
              next  = read_pair(1'(s / 2), 8'($urandom), 8'($urandom));
              next.rd_addr[s % 2] = next_addr;
            end
            drive(first);
            stall(length, next, r != 3);
            drive(next);
            case ($urandom_range(2))
              0: drive(idle_cycle());
              1: begin
                automatic cycle_t back = read_cycle(s, first_addr ^ 8'h80);
                stall($urandom_range(1, MAX_STALL), back);
                drive(back);
              end
              default: ;
            endcase
          end

    // Alternate depth banks back to back
    for (int s = 0; s < SRAMS; s++)
      for (int i = 0; i < 500; i++)
        drive(read_cycle(s, {i[0], 7'($urandom)}));
    for (int i = 0; i < 1000; i++)
      drive(read_pair(i[1], {i[0], 7'($urandom)}, {~i[0], 7'($urandom)}));

    // Random traffic with random stalls
    for (int i = 0; i < RANDOM_OPS; i++) begin
      automatic cycle_t next = random_cycle();
      if ($urandom_range(3) == 0)
        stall($urandom_range(1, 6), next, $urandom_range(3) != 0);
      drive(next);
    end

    repeat (3) drive(idle_cycle());
    report();
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================
  task automatic report();
    bit missed = 0;
    for (int s = 0; s < SRAMS; s++) begin
      for (int b = 0; b < 2; b++) begin
        $display("COVER sram %0d bank %0d stalls after a read %0d, other bank read after stalls of 1 to %0d cycles %0d %0d %0d %0d %0d",
                 s, b, stalls_after_read[s][b], MAX_STALL, switches[s][b][0], switches[s][b][1],
                 switches[s][b][2], switches[s][b][3], switches[s][b][4]);
        if (stalls_after_read[s][b] == 0)
          missed = 1;
        for (int l = 0; l < MAX_STALL; l++)
          if (switches[s][b][l] == 0)
            missed = 1;
      end
      $display("COVER sram %0d reads in alternate banks back to back %0d", s, alternate_reads[s]);
      if (alternate_reads[s] == 0)
        missed = 1;
    end
    $display("COVER stall cycles %0d in %0d runs, other bank read after longer stalls %0d", stall_cycles,
             stall_runs, longer_switches);
    if (missed)
      $display("BENCH FAIL: a case was not reached");
    if (errors != 0 || bench_errors != 0)
      $display("BENCH FAIL: %0d mismatches in %0d returned reads and %0d held-word checks", errors, checks,
               held_checks);
    else if (!missed)
      $display("BENCH PASS: %0d returned reads and %0d held-word checks, seed %0d", checks, held_checks, seed);
  endtask

endmodule
