// ============================================================================
// itx_regs_tb.sv
// Self-checking testbench of the register block
// ============================================================================

`timescale 1ps/1ps

module itx_regs_tb;

  localparam logic [31:0] ID_VALUE   = 32'h4954_5831;
  localparam logic [4:0]  CTRL_RESET = 5'h1E;
  localparam int          HISTORY    = 8192;
  localparam int          TIMEOUT    = 200;
  localparam int          QUIET      = 80;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  int   core_period;
  int   cfg_period;
  logic core_clk;
  logic cfg_clk;

  initial begin
    core_clk = 1'b0;
    #(313);
    forever begin
      #(core_period / 2) core_clk = 1'b1;
      #(core_period - core_period / 2) core_clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #(1187);
    forever begin
      #(cfg_period / 2) cfg_clk = 1'b1;
      #(cfg_period - cfg_period / 2) cfg_clk = 1'b0;
    end
  end

  logic core_rst_pin;
  logic cfg_rst_pin;
  logic scan_mode;
  logic core_rst_n;
  logic cfg_rst_n;

  itx_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_pin),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  itx_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_pin),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_rst_n)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        reg_req;
  logic        reg_we;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        core_cfg_valid;
  logic [4:0]  core_cfg;
  logic        ev_tu_in;
  logic        ev_beat_in;
  logic        ev_beat_out;
  logic        ev_stall;
  logic        busy;
  logic        ev_parity_err;
  logic        ev_len_err;

  itx_regs dut (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_cfg_valid (core_cfg_valid),
    .core_cfg       (core_cfg),
    .ev_tu_in       (ev_tu_in),
    .ev_beat_in     (ev_beat_in),
    .ev_beat_out    (ev_beat_out),
    .ev_stall       (ev_stall),
    .busy           (busy),
    .ev_parity_err  (ev_parity_err),
    .ev_len_err     (ev_len_err)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================
  string phase;
  bit    trace;
  int errors;
  int checks;
  bit checks_on;

  // +trace lists every access and reset edge
  initial begin
    trace = $test$plusargs("trace");
  end

  initial forever begin
    @(cfg_rst_n or core_rst_n);
    if (trace) begin
      $display("%0t ps: cfg_rst_n %b, core_rst_n %b", $time, cfg_rst_n, core_rst_n);
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t ps in %s: %s", $time, phase, message);
    end
  endtask

  // ==========================================================================
  // Reference state
  // ==========================================================================
  // Sets of CTRL values, one bit a value: those the cfg side may hold, and
  // those the core may present with core_cfg_valid high.
  logic [31:0]      cfg_possible;
  logic [31:0]      core_allowed;
  logic [5:0][31:0] snap_expect;

  int     cfg_resets;
  int     core_resets;
  longint core_reset_start;
  longint core_reset_last;

  initial forever begin
    @(negedge cfg_rst_n);
    cfg_resets++;
    cfg_possible = 32'd1 << CTRL_RESET;
    core_allowed = core_allowed | (32'd1 << CTRL_RESET);
    snap_expect  = '0;
    #1;
    if (checks_on && reg_ack !== 1'b0) begin
      fail("reg_ack high after the cfg reset asserted");
    end
  end

  initial forever begin
    @(negedge core_rst_n);
    core_resets++;
    core_reset_start = $time;
    core_allowed     = cfg_possible;
    #1;
    if (checks_on && core_cfg_valid !== 1'b0) begin
      fail("core_cfg_valid high after the core reset asserted");
    end
  end

  initial forever begin
    @(posedge core_rst_n);
    core_reset_last = $time;
  end

  function automatic logic [4:0] cfg_value();
    for (int value = 0; value < 32; value++) begin
      if (cfg_possible == (32'd1 << value)) begin
        return 5'(value);
      end
    end
    return 5'h1F;
  endfunction

  function automatic bit core_long_in_reset();
    return (core_rst_n === 1'b0) && ($time - core_reset_start >= 12 * cfg_period);
  endfunction

  // ==========================================================================
  // Core events and counter model
  // ==========================================================================
  bit               events_on;
  bit               errors_flood;
  int unsigned      core_cycle;
  logic [5:0][31:0] counts;
  logic [5:0][31:0] history [HISTORY];

  initial forever begin
    @(posedge core_clk);
    if (core_rst_n !== 1'b1) begin
      counts = '0;
      core_reset_last = $time;
    end else begin
      counts[0] = counts[0] + 32'(ev_tu_in);
      counts[1] = counts[1] + 32'(ev_beat_in);
      counts[2] = counts[2] + 32'(ev_beat_out);
      counts[3] = counts[3] + 32'(ev_stall);
      counts[4] = counts[4] + 32'(busy);
      if (ev_parity_err && counts[5][15:0] != 16'hFFFF) begin
        counts[5][15:0] = counts[5][15:0] + 16'd1;
      end
      if (ev_len_err && counts[5][31:16] != 16'hFFFF) begin
        counts[5][31:16] = counts[5][31:16] + 16'd1;
      end
    end
    history[core_cycle % HISTORY] = counts;
    core_cycle++;

    // Configuration as seen by the data path
    if (checks_on) begin
      if (core_rst_n === 1'b0 && core_cfg_valid !== 1'b0) begin
        fail("core_cfg_valid high in core reset");
      end
      if (core_rst_n === 1'b1) begin
        if ($isunknown(core_cfg_valid)) begin
          fail("core_cfg_valid unknown");
        end else if (core_cfg_valid) begin
          checks++;
          if ($isunknown(core_cfg)) begin
            fail("core_cfg unknown while valid");
          end else if (!core_allowed[core_cfg]) begin
            fail($sformatf("core_cfg 0x%02h is not a value the core may hold (set 0x%08h)",
                           core_cfg, core_allowed));
          end
        end
      end
    end

    #1;
    if (errors_flood) begin
      ev_parity_err = 1'b1;
      ev_len_err    = 1'b1;
      ev_tu_in      = 1'b0;
      ev_beat_in    = 1'b1;
      ev_beat_out   = 1'b0;
      ev_stall      = 1'b0;
      busy          = 1'b1;
    end else if (events_on) begin
      ev_tu_in      = ($urandom_range(0, 7) == 0);
      ev_beat_in    = ($urandom_range(0, 1) == 0);
      ev_beat_out   = ($urandom_range(0, 2) == 0);
      ev_stall      = ($urandom_range(0, 5) == 0);
      busy          = ($urandom_range(0, 3) != 0);
      ev_parity_err = ($urandom_range(0, 30) == 0);
      ev_len_err    = ($urandom_range(0, 40) == 0);
    end else begin
      ev_tu_in      = 1'b0;
      ev_beat_in    = 1'b0;
      ev_beat_out   = 1'b0;
      ev_stall      = 1'b0;
      busy          = 1'b0;
      ev_parity_err = 1'b0;
      ev_len_err    = 1'b0;
    end
  end

  // No beat may start in the first cycles after a core reset, because the
  // configuration has to cross first.
  initial forever begin
    @(posedge core_rst_n);
    repeat (4) begin
      @(posedge core_clk);
      if (checks_on && core_cfg_valid !== 1'b0) begin
        fail("core_cfg_valid high right after the core reset");
      end
    end
  end

  // ==========================================================================
  // Register port protocol
  // ==========================================================================
  logic ack_before;
  logic request_seen;

  initial forever begin
    @(posedge cfg_clk);
    request_seen = reg_req;
    #2;
    if (checks_on) begin
      if (cfg_rst_n === 1'b0 && reg_ack !== 1'b0) begin
        fail("reg_ack high in cfg reset");
      end
      if (cfg_rst_n === 1'b1 && $isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end
      if (reg_ack === 1'b1 && ack_before !== 1'b1 && request_seen !== 1'b1) begin
        fail("reg_ack rose without a request");
      end
    end
    ack_before = reg_ack;
  end

  // ==========================================================================
  // Register master
  // ==========================================================================
  task automatic access(input bit we, input logic [5:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit acked, output int latency);
    automatic int resets = cfg_resets;
    automatic int wait_cycles = 0;
    acked   = 1'b0;
    rdata   = '0;
    latency = 0;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    if (trace) begin
      $display("%0t ps: %s 0x%02h, data 0x%08h", $time, we ? "write" : "read", addr, wdata);
    end
    forever begin
      @(posedge cfg_clk);
      #1;
      latency++;
      if (cfg_resets != resets) begin
        break;
      end
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = reg_rdata;
        break;
      end
      if (latency > TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of 0x%02h", we ? "write" : "read", addr));
        break;
      end
    end
    reg_req = 1'b0;
    if (trace) begin
      $display("%0t ps: %s after %0d cycles, data 0x%08h", $time, acked ? "acknowledged" : "dropped",
               latency, rdata);
    end
    if (acked) begin
      while (reg_ack !== 1'b0 && cfg_resets == resets) begin
        @(posedge cfg_clk);
        #1;
        wait_cycles++;
        if (wait_cycles > 4) begin
          fail("reg_ack stays high after the request fell");
          break;
        end
      end
    end
    reg_we    = 1'($urandom_range(0, 1));
    reg_addr  = 6'($urandom_range(0, 63));
    reg_wdata = $urandom;
  endtask

  task automatic cfg_align();
    @(posedge cfg_clk);
    #1;
  endtask

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------
  task automatic read_check(input logic [5:0] addr);
    automatic logic [31:0] data;
    automatic logic [31:0] expect_data;
    automatic bit          acked;
    automatic int          unused_latency;
    automatic bit          known = 1'b1;
    automatic bit          long_reset = core_long_in_reset();
    automatic int          resets = cfg_resets;
    access(1'b0, addr, 32'd0, data, acked, unused_latency);
    if (!acked || cfg_resets != resets) begin
      return;
    end
    case (addr)
      6'h00:   expect_data = ID_VALUE;
      6'h01: begin
        expect_data = {27'd0, cfg_value()};
        known = ($countones(cfg_possible) == 1);
      end
      6'h02: begin
        expect_data = data & 32'h3;
        if (long_reset && core_rst_n === 1'b0 && data[1] !== 1'b1) begin
          fail("STATUS does not show the core in reset");
        end
      end
      6'h03:   expect_data = 32'd0;
      6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09:
               expect_data = snap_expect[addr - 6'h04];
      default: expect_data = 32'd0;
    endcase
    checks++;
    if (known && data !== expect_data) begin
      fail($sformatf("read of 0x%02h gave 0x%08h, expected 0x%08h", addr, data, expect_data));
    end
  endtask

  // --------------------------------------------------------------------------
  // CTRL write
  // --------------------------------------------------------------------------
  task automatic write_ctrl(input logic [4:0] value, output bit acked);
    automatic logic [31:0] unused_data;
    automatic int          latency;
    automatic bit          long_reset = core_long_in_reset();
    automatic logic [31:0] wdata = {27'($urandom), value};
    automatic int          resets = cfg_resets;
    cfg_possible = cfg_possible | (32'd1 << value);
    core_allowed = core_allowed | (32'd1 << value);
    access(1'b1, 6'h01, wdata, unused_data, acked, latency);
    if (acked && cfg_resets != resets) begin
      // A cfg reset followed the acknowledge
      core_allowed = (32'd1 << value) | (32'd1 << CTRL_RESET);
    end else if (acked) begin
      cfg_possible = 32'd1 << value;
      core_allowed = 32'd1 << value;
      if (long_reset && core_rst_n === 1'b0 && latency > 3) begin
        fail($sformatf("CTRL write in core reset took %0d cycles", latency));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // SNAP write and read-back
  // --------------------------------------------------------------------------
  int snap_latency;

  task automatic snapshot(input bit exact, output bit acked);
    automatic logic [31:0]      unused_data;
    automatic logic [5:0][31:0] values;
    automatic int               latency;
    automatic int               unused_latency;
    automatic bit               read_acked;
    automatic bit               long_reset = core_long_in_reset();
    automatic longint           issue_time = $time;
    automatic int unsigned      first_cycle = core_cycle;
    automatic int unsigned      last_cycle;
    automatic bit               match = 1'b0;
    automatic bit               zeros_allowed;
    automatic int               resets = cfg_resets;
    access(1'b1, 6'h03, $urandom, unused_data, acked, latency);
    snap_latency = latency;
    if (!acked) begin
      return;
    end
    last_cycle = core_cycle;
    for (int index = 0; index < 6; index++) begin
      access(1'b0, 6'(4 + index), 32'd0, values[index], read_acked, unused_latency);
      if (!read_acked || cfg_resets != resets) begin
        return;
      end
    end
    checks++;

    // One core cycle within the access, or zeros near a core reset
    zeros_allowed = (core_rst_n !== 1'b1)
                  || (core_reset_last + 8 * cfg_period + 8 * core_period >= issue_time);
    if (last_cycle - first_cycle > HISTORY - 8) begin
      fail("SNAP write took longer than the counter history");
    end
    for (int unsigned cycle = first_cycle - 1; cycle <= last_cycle; cycle++) begin
      if (history[cycle % HISTORY] == values) begin
        match = 1'b1;
      end
    end
    if (exact && values != counts) begin
      fail($sformatf("snapshot of idle counters differs: %h against %h", values, counts));
    end
    if (!match && !(zeros_allowed && values == '0)) begin
      fail($sformatf("snapshot %h is not the counters of one cycle", values));
    end
    if (long_reset && core_rst_n === 1'b0) begin
      if (latency > 3 || values != '0) begin
        fail("SNAP write in core reset did not end at once with zeros");
      end
    end
    if (cfg_resets == resets) begin
      snap_expect = values;
    end
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================
  task automatic new_clocks();
    case ($urandom_range(0, 4))
      0, 1: begin
        core_period = 941 + $urandom_range(0, 40) - 20;
        cfg_period  = 4000 + $urandom_range(0, 200) - 100;
      end
      2: begin
        core_period = 5000 + $urandom_range(0, 20) - 10;
        cfg_period  = 5000 + $urandom_range(0, 20) - 10;
      end
      default: begin
        core_period = $urandom_range(500, 6000);
        cfg_period  = $urandom_range(1500, 6000);
      end
    endcase
  endtask

  task automatic core_reset(input int cycles);
    core_rst_pin = 1'b0;
    #(cycles * core_period);
    core_rst_pin = 1'b1;
  endtask

  task automatic cfg_reset(input int cycles);
    cfg_rst_pin = 1'b0;
    #(cycles * cfg_period);
    cfg_rst_pin = 1'b1;
  endtask

  task automatic both_reset(input int core_cycles, input int cfg_cycles);
    fork
      core_reset(core_cycles);
      cfg_reset(cfg_cycles);
    join
  endtask

  bit reset_busy;
  bit hold_resets;

  task automatic any_reset(input int which, input int core_cycles, input int cfg_cycles);
    reset_busy = 1'b1;
    case (which)
      0:       core_reset(core_cycles);
      1:       cfg_reset(cfg_cycles);
      default: both_reset(core_cycles, cfg_cycles);
    endcase
    reset_busy = 1'b0;
  endtask

  // All transfers settle, then the core holds the cfg value and the
  // counters read back exactly.
  task automatic quiet_check();
    automatic bit acked;
    hold_resets = 1'b1;
    wait (!reset_busy);
    events_on = 1'b0;
    repeat (QUIET) begin
      @(posedge cfg_clk);
    end
    repeat (QUIET / 2) begin
      @(posedge core_clk);
    end
    cfg_align();
    checks++;
    if (core_cfg_valid !== 1'b1) begin
      fail("core_cfg_valid low after the transfers settled");
    end else if ($countones(cfg_possible) != 1 || core_cfg !== cfg_value()) begin
      fail($sformatf("core holds 0x%02h, CTRL is 0x%02h", core_cfg, cfg_value()));
    end
    core_allowed = cfg_possible;
    begin
      automatic logic [31:0] data;
      automatic int          latency;
      access(1'b0, 6'h02, 32'd0, data, acked, latency);
      if (!acked || data !== 32'd0) begin
        fail($sformatf("STATUS reads 0x%08h when idle", data));
      end
      if (latency != 1) begin
        fail($sformatf("read latency %0d cycles", latency));
      end
    end
    read_check(6'h01);
    snapshot(1'b1, acked);
    if (!acked) begin
      fail("SNAP write dropped when idle");
    end
    events_on   = 1'b1;
    hold_resets = 1'b0;
  endtask

  task automatic random_op();
    automatic bit unused_acked;
    automatic int pick = $urandom_range(0, 19);
    if (pick < 5) begin
      write_ctrl(5'($urandom), unused_acked);
    end else if (pick < 7) begin
      snapshot(1'b0, unused_acked);
    end else if (pick < 8) begin
      // Back-to-back SNAP writes
      begin
        automatic logic [31:0] unused_data;
        automatic int          unused_latency;
        access(1'b1, 6'h03, $urandom, unused_data, unused_acked, unused_latency);
        snapshot(1'b0, unused_acked);
      end
    end else if (pick < 10) begin
      // Writes that are ignored
      begin
        automatic logic [31:0] unused_data;
        automatic int          unused_latency;
        automatic logic [5:0]  addr = (pick == 8) ? 6'($urandom_range(0, 9)) : 6'($urandom_range(10, 63));
        if (addr != 6'h01 && addr != 6'h03) begin
          access(1'b1, addr, $urandom, unused_data, unused_acked, unused_latency);
        end
      end
    end else begin
      read_check(($urandom_range(0, 3) == 0) ? 6'($urandom_range(10, 63)) : 6'($urandom_range(0, 9)));
    end
  endtask

  // ==========================================================================
  // Directed sequences
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Reset swept over a transfer
  // --------------------------------------------------------------------------
  // The reset starts from five cfg cycles ahead of the access to ten after
  // it, in steps shorter than a core cycle at the functional clocks.
  task automatic sweep(input int kind, input int which, input int points);
    for (int point = 0; point < points; point++) begin
      automatic bit     acked;
      automatic longint step;
      automatic int     resets = 0;
      phase = $sformatf("sweep %0d %0d point %0d", kind, which, point);
      new_clocks();
      repeat (3) begin
        @(posedge cfg_clk);
      end
      cfg_align();
      step = longint'(15 * cfg_period + 8 * core_period) / longint'(points);
      fork
        begin
          repeat (5) begin
            @(posedge cfg_clk);
          end
          #1;
          resets = cfg_resets;
          if (kind == 0) begin
            write_ctrl(5'($urandom), acked);
          end else begin
            snapshot(1'b0, acked);
          end
          if (which == 0 && !acked) begin
            fail("access dropped by a core reset");
          end
        end
        begin
          #(point * step + $urandom_range(0, 200));
          any_reset(which, 4, 4);
        end
      join
      quiet_check();
      if (which != 0 && cfg_resets != resets && core_cfg !== CTRL_RESET) begin
        fail("core does not hold the CTRL reset value after a cfg reset");
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Accesses in the first cycle after a reset
  // --------------------------------------------------------------------------
  task automatic first_cycle_accesses();
    automatic bit acked;
    for (int round = 0; round < 12; round++) begin
      new_clocks();
      cfg_align();
      fork
        any_reset(round % 3, 4 + round / 3, 4 + round / 3);
        begin
          if (round % 3 == 0) begin
            @(posedge core_rst_n);
          end else begin
            @(posedge cfg_rst_n);
          end
          #1;
          if (round % 2 == 0) begin
            write_ctrl(5'($urandom), acked);
            if (!acked) begin
              fail("CTRL write after a reset dropped");
            end
          end else begin
            read_check(6'h00);
          end
        end
      join
      quiet_check();
    end
    // Request raised while the cfg reset is still low
    cfg_align();
    fork
      cfg_reset(4);
      begin
        #(cfg_period);
        read_check(6'h00);
        write_ctrl(5'h05, acked);
        if (!acked) begin
          fail("CTRL write raised in cfg reset never ended");
        end
      end
    join
    quiet_check();
  endtask

  // --------------------------------------------------------------------------
  // Long core reset
  // --------------------------------------------------------------------------
  task automatic long_core_reset();
    automatic bit acked;
    new_clocks();
    cfg_align();
    core_rst_pin = 1'b0;
    repeat (16) begin
      @(posedge cfg_clk);
    end
    #1;
    read_check(6'h02);
    for (int index = 0; index < 4; index++) begin
      write_ctrl(5'($urandom), acked);
      if (!acked) begin
        fail("CTRL write in core reset dropped");
      end
      snapshot(1'b0, acked);
      if (snap_expect != '0) begin
        fail("SNAP write in core reset did not clear the snapshot");
      end
    end
    core_rst_pin = 1'b1;
    quiet_check();
  endtask

  // --------------------------------------------------------------------------
  // CTRL written in a core reset
  // --------------------------------------------------------------------------
  // The reset leaves a transfer of the old value waiting at the core, so the
  // first value presented after the release shows which data the core took.
  task automatic ctrl_in_core_reset(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      automatic bit         acked;
      automatic logic [4:0] old_value;
      automatic logic [4:0] value;
      automatic longint     release_time;
      phase = $sformatf("ctrl in core reset round %0d", round);
      new_clocks();
      cfg_align();
      old_value = cfg_value();
      value     = old_value;
      core_rst_pin = 1'b0;
      repeat (2) begin
        @(posedge core_clk);
      end
      repeat (12) begin
        @(posedge cfg_clk);
      end
      #1;

      for (int write = 0; write <= round % 2; write++) begin
        automatic logic [4:0] last_value = value;
        while (value == old_value || value == last_value) begin
          value = 5'($urandom);
        end
        write_ctrl(value, acked);
        if (!acked) begin
          fail("CTRL write in core reset dropped");
        end
      end

      core_rst_pin = 1'b1;
      release_time = $time;
      forever begin
        @(posedge core_clk);
        if (core_cfg_valid === 1'b1) begin
          checks++;
          if (core_cfg !== value) begin
            fail($sformatf("first configuration after the core reset is 0x%02h, CTRL written in reset is 0x%02h",
                           core_cfg, value));
          end
          break;
        end
        if ($time - release_time > 60 * cfg_period) begin
          fail("no configuration reached the core after the reset");
          break;
        end
      end
      quiet_check();
    end
  endtask

  // --------------------------------------------------------------------------
  // SNAP written in each cycle after a core reset
  // --------------------------------------------------------------------------
  // One period of each pair is a whole multiple of the other, so all rounds of
  // a pair see the same phases and the steps of one cfg cycle meet the first
  // cycle in which the core is seen out of reset. The holding registers are
  // loaded just before each reset, so a snapshot acknowledged without a copy
  // returns older counts.
  task automatic snap_after_core_reset();
    automatic int core_periods [6] = '{1000, 5000,  500, 3000, 6000, 1250};
    automatic int cfg_periods  [6] = '{4000, 5000, 6000, 1500, 1500, 5000};
    for (int pair = 0; pair < 12; pair++) begin
      automatic int offset;
      automatic int at_once = 0;
      automatic int waited  = 0;
      core_period = core_periods[pair % 6];
      cfg_period  = cfg_periods[pair % 6];
      offset      = (pair / 6) * cfg_period / 2 + 137;
      repeat (4) begin
        @(posedge cfg_clk);
      end
      for (int cycle = 0; cycle < 48 && waited < 3; cycle++) begin
        automatic bit acked;
        phase = $sformatf("snap after core reset pair %0d cycle %0d", pair, cycle);
        repeat (64) begin
          @(posedge core_clk);
        end
        repeat (8) begin
          @(posedge cfg_clk);
        end
        cfg_align();
        snapshot(1'b0, acked);

        // Reset, then the write a whole number of cycles after the release
        cfg_align();
        #(offset);
        core_reset(4);
        @(posedge core_rst_n);
        repeat (cycle) begin
          @(posedge cfg_clk);
        end
        #1;
        snapshot(1'b0, acked);
        if (!acked) begin
          fail("SNAP write after the core reset dropped");
        end else if (snap_latency <= 3 && snap_expect == '0) begin
          at_once++;
        end else begin
          waited++;
        end
        if (cycle == 0 && waited != 0) begin
          fail("sweep after the core reset starts after the core is seen out of reset");
        end
      end
      if (at_once == 0 || waited == 0) begin
        fail($sformatf("sweep after the core reset missed a side: %0d at once, %0d waited",
                       at_once, waited));
      end
    end
    new_clocks();
    quiet_check();
  endtask

  // --------------------------------------------------------------------------
  // Error count saturation
  // --------------------------------------------------------------------------
  task automatic saturation();
    automatic int saved_core = core_period;
    automatic bit unused_acked;
    core_period = 200;
    errors_flood = 1'b1;
    repeat (65540) begin
      @(posedge core_clk);
    end
    errors_flood = 1'b0;
    core_period = saved_core;
    quiet_check();
    checks++;
    if (snap_expect[5] !== 32'hFFFF_FFFF) begin
      fail($sformatf("ERRORS reads 0x%08h after saturation", snap_expect[5]));
    end
    events_on = 1'b0;
    core_reset(4);
    quiet_check();
    if (snap_expect[5] !== 32'd0) begin
      fail("ERRORS not cleared by the core reset");
    end
    snapshot(1'b0, unused_acked);
  endtask

  // --------------------------------------------------------------------------
  // Scan bypass of the reset synchronizers
  // --------------------------------------------------------------------------
  task automatic scan_bypass();
    cfg_align();
    scan_mode = 1'b1;
    #1;
    core_rst_pin = 1'b0;
    cfg_rst_pin  = 1'b0;
    #1;
    checks++;
    if (core_rst_n !== 1'b0 || cfg_rst_n !== 1'b0) begin
      fail("scan_mode does not pass the reset pins");
    end
    #(4 * cfg_period);
    core_rst_pin = 1'b1;
    cfg_rst_pin  = 1'b1;
    #1;
    if (core_rst_n !== 1'b1 || cfg_rst_n !== 1'b1) begin
      fail("scan_mode does not pass the reset release");
    end
    scan_mode = 1'b0;
    quiet_check();
  endtask

  // --------------------------------------------------------------------------
  // Random traffic with random resets
  // --------------------------------------------------------------------------
  task automatic random_traffic(input int operations);
    automatic bit done = 1'b0;
    fork
      begin
        for (int index = 0; index < operations; index++) begin
          random_op();
          repeat ($urandom_range(0, 3)) begin
            @(posedge cfg_clk);
          end
          cfg_align();
          if (index % 100 == 99) begin
            quiet_check();
            new_clocks();
          end
        end
        done = 1'b1;
      end
      begin
        while (!done) begin
          #($urandom_range(20, 160) * cfg_period);
          wait (!hold_resets);
          if (!done) begin
            any_reset($urandom_range(0, 2), $urandom_range(4, 12), $urandom_range(4, 8));
          end
        end
      end
    join
    quiet_check();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    automatic int seed = 1;

    // Start state of the bench
    phase            = "start";
    core_period      = 941;
    cfg_period       = 4000;
    scan_mode        = 1'b0;
    reg_req          = 1'b0;
    reg_we           = 1'b0;
    reg_addr         = '0;
    reg_wdata        = '0;
    ev_tu_in         = 1'b0;
    ev_beat_in       = 1'b0;
    ev_beat_out      = 1'b0;
    ev_stall         = 1'b0;
    busy             = 1'b0;
    ev_parity_err    = 1'b0;
    ev_len_err       = 1'b0;
    errors           = 0;
    checks           = 0;
    checks_on        = 1'b0;
    cfg_possible     = 32'd1 << CTRL_RESET;
    core_allowed     = 32'd1 << CTRL_RESET;
    snap_expect      = '0;
    cfg_resets       = 0;
    core_resets      = 0;
    core_reset_start = 0;
    core_reset_last  = 0;
    events_on        = 1'b1;
    errors_flood     = 1'b0;
    core_cycle       = 0;
    counts           = '0;
    ack_before       = 1'b0;
    reset_busy       = 1'b0;
    hold_resets      = 1'b0;
    core_rst_pin     = 1'b0;
    cfg_rst_pin      = 1'b0;

    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));

    // Both resets at their minimum length from the start state
    fork
      begin
        #(4 * core_period + 500);
        core_rst_pin = 1'b1;
      end
      begin
        #(4 * cfg_period + 1500);
        cfg_rst_pin = 1'b1;
      end
    join
    checks_on = 1'b1;
    @(posedge cfg_rst_n);
    #1;
    read_check(6'h00);
    quiet_check();

    phase = "first cycle";
    first_cycle_accesses();
    phase = "long core reset";
    long_core_reset();
    ctrl_in_core_reset(16);
    snap_after_core_reset();
    for (int which = 0; which < 3; which++) begin
      sweep(0, which, 80);
      sweep(1, which, 80);
    end
    phase = "random";
    random_traffic(600);
    phase = "saturation";
    saturation();
    phase = "scan bypass";
    scan_bypass();

    if (errors == 0) begin
      $display("BENCH PASS: %0d checks, %0d core resets, %0d cfg resets",
               checks, core_resets, cfg_resets);
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in %0d checks", errors, checks);
      $fatal(1, "register block bench failed");
    end
  end

  // Watchdog on the simulated time
  initial begin
    #(64'd3_000_000_000);
    $display("BENCH FAIL: simulation ran out of time");
    $fatal(1, "register block bench timed out");
  end

endmodule
