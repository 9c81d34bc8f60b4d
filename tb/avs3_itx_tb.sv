// ============================================================================
// avs3_itx_tb.sv
// Self-checking top-level testbench of avs3_itx
// ============================================================================

`timescale 1ns/1ps

module avs3_itx_tb;
  import itx_ref_pkg::*;

  // ==========================================================================
  // Transform unit as offered by the source
  // ==========================================================================

  class itx_tu;
    int          tag;
    logic [16:0] desc;
    int          coef [32][32];
    logic [64:0] beats [$];
    logic [63:0] fixed [$];
    int          pause [$];
    string       origin;

    function void clear();
      for (int r = 0; r < 32; r++)
        for (int c = 0; c < 32; c++)
          coef[r][c] = 0;
    endfunction
  endclass

  // ==========================================================================
  // Transform unit as accepted by the block
  // ==========================================================================

  class itx_record;
    int          id;
    int          tag;
    logic [16:0] desc;
    logic [4:0]  cands [$];
    int          coef [32][32];
    int          beats_in;
    int          nonzero;
    bit          last_error;
    longint      first_in;
    longint      last_in;
    longint      first_valid;
    int          beats_out;
    int          total_out;
    logic [63:0] expect0 [$];
    logic [63:0] expect1 [$];
    logic [63:0] expect2 [$];
    logic [63:0] expect3 [$];
    int          expects;
    bit          alive [4];
    logic [63:0] fixed [$];
    string       origin;

    function void clear();
      for (int r = 0; r < 32; r++)
        for (int c = 0; c < 32; c++)
          coef[r][c] = 0;
    endfunction

    function logic [63:0] expected(int c, int b);
      case (c)
        0:       return expect0[b];
        1:       return expect1[b];
        2:       return expect2[b];
        default: return expect3[b];
      endcase
    endfunction
  endclass

  // ==========================================================================
  // Stimulus generation
  // ==========================================================================

  localparam int STYLE_SPARSE  = 0;
  localparam int STYLE_DENSE   = 1;
  localparam int STYLE_EXTREME = 2;
  localparam int STYLE_DC      = 3;
  localparam int STYLE_SMALL   = 4;
  localparam int LAST_NORMAL  = 0;
  localparam int LAST_EARLY   = 1;
  localparam int LAST_MISSING = 2;

  class itx_gen;
    static logic [63:0] state = 64'h9E3779B97F4A7C15;

    static function int unsigned rnd32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    static function int rnd(int n);
      if (n <= 1)
        return 0;
      return int'(rnd32() % n);
    endfunction

    static function int rnd_range(int low, int high);
      return low + rnd(high - low + 1);
    endfunction

    // Line values while coef_valid is low come from their own generator, so
    // that they leave the stimulus drawn from the main one unchanged.
    static logic [63:0] noise_state = 64'h2545F4914F6CDD1D;

    static function logic [63:0] noise();
      noise_state = noise_state ^ (noise_state << 13);
      noise_state = noise_state ^ (noise_state >> 7);
      noise_state = noise_state ^ (noise_state << 17);
      return noise_state;
    endfunction

    static function logic [16:0] make_desc(int log2w, int log2h, logic [10:0] flags);
      return {flags, 3'(log2h), 3'(log2w)};
    endfunction

    static function int random_coef(int style, int row, int column);
      int pick;
      case (style)
        STYLE_SPARSE: begin
          if (rnd(100) >= 40 - (row + column))
            return 0;
          return rnd_range(-400, 400);
        end
        STYLE_DENSE:
          return rnd_range(-4096, 4095);
        STYLE_EXTREME: begin
          pick = rnd(6);
          if (pick == 0)
            return 32767;
          if (pick == 1)
            return -32768;
          if (pick == 2)
            return 0;
          if (pick == 3)
            return rnd_range(-32768, 32767);
          return (rnd(2) != 0) ? rnd_range(16384, 32767) : rnd_range(-32768, -16384);
        end
        STYLE_DC:
          return (row == 0 && column == 0) ? rnd_range(-32768, 32767) : 0;
        default:
          return (rnd(100) < 30) ? rnd_range(-40, 40) : 0;
      endcase
    endfunction

    // parity_ok 0 makes the descriptor's parity wrong on purpose
    static function itx_tu new_tu(logic [16:0] desc, int style, int tag, bit parity_ok = 1,
                                  int last_mode = LAST_NORMAL);
      itx_tu tu;
      int    count;
      int    early;
      tu = new();
      tu.tag    = tag;
      tu.desc   = desc;
      tu.origin = "generated";
      tu.clear();
      for (int r = 0; r < coded_height(desc); r++)
        for (int c = 0; c < coded_width(desc); c++)
          tu.coef[r][c] = random_coef(style, r, c);
      if ((itx_model::nonzero_count(tu.coef) % 2 == int'(desc[DESC_PARITY])) != parity_ok)
        tu.coef[0][0] = (tu.coef[0][0] == 0) ? rnd_range(1, 300) : 0;
      count = coef_beat_count(desc);
      early = (count > 1) ? rnd(count - 1) : -1;
      for (int b = 0; b < count; b++) begin
        logic last;
        last = (b == count - 1);
        if (last_mode == LAST_EARLY && b == early)
          last = 1'b1;
        if (last_mode == LAST_MISSING && b == count - 1)
          last = 1'b0;
        tu.beats.push_back({last, itx_model::coef_beat(tu.coef, desc, b)});
      end
      return tu;
    endfunction

    // flags are descriptor bits 16:6
    static function logic [10:0] flags_of(bit intra, bit chroma, bit sec_h, bit sec_v, bit exp,
                                          bit exp_h, bit exp_v, bit pbt, int pos, bit parity);
      return {parity, 2'(pos), pbt, exp_v, exp_h, exp, sec_v, sec_h, chroma, intra};
    endfunction

    // one of the kernel cases of the selection table
    static function logic [10:0] variant_flags(int variant);
      int sec;
      sec = rnd(4);
      case (variant)
        0:  return flags_of(0, 0, 0, 0, 0, 0, 0, 0, 0, rnd(2));
        1:  return flags_of(1, 0, sec[0], sec[1], 0, 0, 0, 0, 0, 1);
        2:  return flags_of(rnd(2), 0, 0, 0, 1, 0, 0, 0, 0, rnd(2));
        3:  return flags_of(rnd(2), 0, 0, 0, 1, 1, 0, 0, 0, rnd(2));
        4:  return flags_of(rnd(2), 0, 0, 0, 1, 0, 1, 0, 0, rnd(2));
        5:  return flags_of(rnd(2), 0, 0, 0, 1, 1, 1, 0, 0, rnd(2));
        6:  return flags_of(0, 0, 0, 0, 0, 0, 0, 1, 0, rnd(2));
        7:  return flags_of(0, 0, 0, 0, 0, 0, 0, 1, 1, rnd(2));
        8:  return flags_of(0, 0, 0, 0, 0, 0, 0, 1, 2, rnd(2));
        9:  return flags_of(0, 0, 0, 0, 0, 0, 0, 1, 3, rnd(2));
        10: return flags_of(1, 1, 1, 1, rnd(2), rnd(2), rnd(2), 0, 0, 1);
        11: return flags_of(1, 0, 1, 1, 0, 0, 0, 0, 0, 0);
        12: return flags_of(1, 0, 1, 0, 0, 0, 0, rnd(2), rnd(4), 1);
        default: return 11'(rnd32());
      endcase
    endfunction

    static function int random_style();
      int pick;
      pick = rnd(10);
      if (pick < 5)
        return STYLE_SPARSE;
      if (pick < 7)
        return STYLE_DENSE;
      if (pick < 8)
        return STYLE_EXTREME;
      if (pick < 9)
        return STYLE_SMALL;
      return STYLE_DC;
    endfunction

    // cycles with coef_valid low ahead of each beat but the first
    static function void add_pauses(itx_tu tu, int pct, int longest);
      tu.pause.delete();
      for (int b = 0; b < tu.beats.size(); b++)
        tu.pause.push_back((b != 0 && rnd(100) < pct) ? rnd_range(1, longest) : 0);
    endfunction

    static function itx_tu sec4_tu(int tag);
      int sec;
      sec = rnd_range(1, 3);
      return new_tu(make_desc(2, 2, flags_of(1, 0, sec[0], sec[1], 0, 0, 0, 0, 0, rnd(2))),
                    random_style(), tag);
    endfunction

    static function itx_tu random_tu(int tag, int largest = 5);
      int lw;
      int lh;
      lw = rnd_range(2, largest);
      lh = rnd_range(2, largest);
      if (rnd(4) == 0) begin
        lw = rnd_range(2, 3);
        lh = rnd_range(2, 3);
      end
      return new_tu(make_desc(lw, lh, variant_flags(rnd(13))), random_style(), tag);
    endfunction
  endclass

  function automatic int unsigned rnd32();
    return itx_gen::rnd32();
  endfunction

  function automatic int rnd(int n);
    return itx_gen::rnd(n);
  endfunction

  function automatic int rnd_range(int low, int high);
    return itx_gen::rnd_range(low, high);
  endfunction

  function automatic logic [16:0] make_desc(int log2w, int log2h, logic [10:0] flags);
    return itx_gen::make_desc(log2w, log2h, flags);
  endfunction

  function automatic logic [10:0] flags_of(bit intra, bit chroma, bit sec_h, bit sec_v, bit exp,
                                           bit exp_h, bit exp_v, bit pbt, int pos, bit parity);
    return itx_gen::flags_of(intra, chroma, sec_h, sec_v, exp, exp_h, exp_v, pbt, pos, parity);
  endfunction

  function automatic logic [10:0] variant_flags(int variant);
    return itx_gen::variant_flags(variant);
  endfunction

  function automatic int random_style();
    return itx_gen::random_style();
  endfunction

  function automatic itx_tu new_tu(logic [16:0] desc, int style, int tag, bit parity_ok = 1,
                                   int last_mode = LAST_NORMAL);
    return itx_gen::new_tu(desc, style, tag, parity_ok, last_mode);
  endfunction

  function automatic itx_tu sec4_tu(int tag);
    return itx_gen::sec4_tu(tag);
  endfunction

  function automatic itx_tu paused(itx_tu tu, int pct, int longest);
    itx_gen::add_pauses(tu, pct, longest);
    return tu;
  endfunction

  function automatic itx_tu random_tu(int tag, int largest = 5);
    return itx_gen::random_tu(tag, largest);
  endfunction

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        cfg_clk    = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_rst_n  = 1'b1;
  logic        coef_valid = 1'b0;
  logic        coef_ready;
  logic [63:0] coef_data  = '0;
  logic        coef_last  = 1'b0;
  logic [16:0] coef_desc  = '0;
  logic        res_valid;
  logic        res_ready  = 1'b0;
  logic [63:0] res_data;
  logic        res_last;
  logic        reg_req    = 1'b0;
  logic        reg_we     = 1'b0;
  logic [5:0]  reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en    = 1'b0;
  logic        scan_mode  = 1'b0;
  logic [15:0] scan_in    = '0;
  logic [15:0] scan_out;

  avs3_itx dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_data  (coef_data),
    .coef_last  (coef_last),
    .coef_desc  (coef_desc),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int REG_ID        = 6'h00;
  localparam int REG_CTRL      = 6'h01;
  localparam int REG_STATUS    = 6'h02;
  localparam int REG_SNAP      = 6'h03;
  localparam int REG_TU_COUNT  = 6'h04;
  localparam int REG_BEATS_IN  = 6'h05;
  localparam int REG_BEATS_OUT = 6'h06;
  localparam int REG_STALL     = 6'h07;
  localparam int REG_BUSY      = 6'h08;
  localparam int REG_ERRORS    = 6'h09;
  localparam logic [31:0] ID_VALUE = 32'h49545831;

  localparam real RATE_LIMIT = 1.708;

  real    core_period = 0.941;
  real    cfg_period  = 4.0;
  string  test_name   = "";
  int     seed        = 1;
  longint watchdog_ns = 0;

  longint core_cycle         = 0;
  longint cfg_cycle          = 0;
  bit     core_reset_seen    = 0;
  bit     cfg_reset_seen     = 0;
  bit     core_out_once      = 0;
  bit     cfg_out_once       = 0;
  int     core_release_edges = 99;
  int     cfg_release_edges  = 99;
  longint core_reset_count   = 0;
  longint cfg_reset_count    = 0;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at core cycle %0d: %s", core_cycle, message);
    if (errors == 40)
      $display("ERROR limit reached, further errors are counted only");
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // core_period may be changed by a test, and takes effect from the next cycle
  initial begin : core_clock
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      high = $floor(core_period * 500.0) / 1000.0;
      #(core_period - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin : cfg_clock
    #(1.3);
    forever begin
      #(cfg_period / 2.0) cfg_clk = 1'b1;
      #(cfg_period / 2.0) cfg_clk = 1'b0;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge cfg_clk)  cfg_cycle  <= cfg_cycle + 1;

  // ==========================================================================
  // Configuration candidates
  // ==========================================================================

  // A TU may use any value in cands, which grows when a CTRL write starts or
  // the configuration domain enters reset, and collapses when a write is
  // acknowledged.
  logic [4:0] cands [$];
  logic [4:0] prev_cands [$];
  realtime    collapse_time = -1.0;
  logic [4:0] ctrl_model = CTRL_RESET;

  function automatic void add_cand(logic [4:0] value);
    foreach (cands[i])
      if (cands[i] == value)
        return;
    cands.push_back(value);
  endfunction

  function automatic void collapse_cands(logic [4:0] value);
    prev_cands    = cands;
    collapse_time = $realtime;
    cands.delete();
    cands.push_back(value);
  endfunction

  // ==========================================================================
  // Register master
  // ==========================================================================

  bit          master_busy  = 0;
  bit          master_we    = 0;
  logic [5:0]  master_addr  = '0;
  logic [31:0] master_wdata = '0;
  bit          master_fresh_after_reset = 0;
  int          accesses_dropped = 0;
  int          access_cfg_cycles = 0;
  longint      access_req_core_cycle = 0;
  longint      access_ack_core_cycle = 0;
  realtime     access_ack_time = 0.0;
  longint      req_core_resets = 0;
  longint      ack_core_resets = 0;
  realtime     request_time = 0.0;
  realtime     core_reset_time = -1.0;
  bit          reset_met_access = 0;

  // counter bounds for SNAP
  longint snap_low  [4:9];
  longint snap_high [4:9];
  longint before_reset [4:9];

  // one access at a time, served by a single process
  bit          master_go    = 0;
  bit          master_immediate = 0;
  bit          master_retry = 1;
  logic [31:0] master_rdata = '0;

  task automatic reg_access(input bit we, input logic [5:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    while (master_busy)
      @(posedge cfg_clk);
    master_busy  = 1;
    master_we    = we;
    master_addr  = addr;
    master_wdata = wdata;
    master_go    = 1;
    wait (master_go == 0);
    rdata       = master_rdata;
    master_busy = 0;
  endtask

  // Inputs change 0.5 ns after the edge so that no process races the block
  // for them, and the access restarts at the release of a reset that dropped it.
  initial begin : register_master
    int  waited;
    bit  dropped;
    forever begin
      wait (master_go == 1);
      master_rdata = '0;
      if (!cfg_rst_n)
        @(posedge cfg_rst_n);
      else if (!master_immediate) begin
        @(posedge cfg_clk);
        #(0.5);
      end
      master_immediate = 0;
      forever begin
        reg_we    = master_we;
        reg_addr  = master_addr;
        reg_wdata = master_wdata;
        reg_req   = 1'b1;
        request_started();
        dropped = 0;
        waited  = 0;
        do begin
          @(posedge cfg_clk or negedge cfg_rst_n);
          if (!cfg_rst_n) begin
            dropped = 1;
            break;
          end
          waited++;
        end while (reg_ack !== 1'b1 && waited <= 4000);
        if (dropped) begin
          reg_req = 1'b0;
          accesses_dropped++;
          @(posedge cfg_rst_n);
          if (!master_retry)
            break;
          continue;
        end
        if (waited > 4000) begin
          fail($sformatf("register access to 0x%02h timed out without reg_ack", master_addr));
          #(0.5);
          reg_req = 1'b0;
          break;
        end
        access_cfg_cycles     = waited;
        access_ack_core_cycle = core_cycle;
        access_ack_time       = $realtime;
        master_rdata = reg_rdata;
        request_acknowledged();
        #(0.5);
        reg_req   = 1'b0;
        reg_we    = 1'(itx_gen::rnd(2));
        reg_addr  = 6'(itx_gen::rnd32());
        reg_wdata = itx_gen::rnd32();
        waited = 0;
        do begin
          @(posedge cfg_clk or negedge cfg_rst_n);
          waited++;
        end while (reg_ack === 1'b1 && cfg_rst_n && waited <= 4000);
        if (waited > 4000)
          fail("reg_ack stayed high after reg_req fell");
        break;
      end
      master_go = 0;
    end
  end

  function automatic void request_started();
    access_req_core_cycle = core_cycle;
    req_core_resets       = core_reset_count;
    request_time          = $realtime;
    if (master_we && master_addr == REG_CTRL)
      add_cand(master_wdata[4:0]);
    if (master_we && master_addr == REG_SNAP)
      snap_bounds_low();
  endfunction

  function automatic void request_acknowledged();
    ack_core_resets = core_reset_count;
    if (master_we && master_addr == REG_CTRL)
      ctrl_model = master_wdata[4:0];
    if (master_we && master_addr == REG_SNAP)
      snap_bounds_high();
  endfunction

  // A CTRL write's transfer has arrived when reg_ack rises. A core reset
  // counts as meeting a SNAP transfer when the configuration domain had three
  // of its cycles to see it before reg_ack rose.
  always @(posedge reg_ack) begin
    ack_core_resets = core_reset_count;
    reset_met_access = core_reset_time > request_time && $realtime - core_reset_time >= 3.0 * cfg_period;
    if (master_busy && master_we && master_addr == REG_CTRL && cfg_rst_n === 1'b1 && reg_req === 1'b1)
      collapse_cands(master_wdata[4:0]);
  end

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'h0, rdata);
  endtask

  task automatic reg_expect(input logic [5:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("register 0x%02h (%s) read 0x%08h, expected 0x%08h", addr, what, data, value));
  endtask

  task automatic ctrl_write(input logic [4:0] value);
    reg_write(REG_CTRL, {27'd0, value});
  endtask

  // ==========================================================================
  // Counter model
  // ==========================================================================

  longint model_tu_first  = 0;
  longint model_tu_done   = 0;
  longint model_beats_in  = 0;
  longint model_beats_out = 0;
  longint model_stall     = 0;
  longint model_busy      = 0;
  longint model_parity    = 0;
  longint model_length    = 0;
  int     busy_periods    = 0;
  int     in_block        = 0;
  bit     stall_cond_prev = 0;

  function automatic void clear_counter_model();
    model_tu_first  = 0;
    model_tu_done   = 0;
    model_beats_in  = 0;
    model_beats_out = 0;
    model_stall     = 0;
    model_busy      = 0;
    model_parity    = 0;
    model_length    = 0;
    busy_periods    = 0;
    in_block        = 0;
    stall_cond_prev = 0;
  endfunction

  function automatic void snap_bounds_low();
    snap_low[REG_TU_COUNT]  = model_tu_done;
    snap_low[REG_BEATS_IN]  = model_beats_in;
    snap_low[REG_BEATS_OUT] = model_beats_out;
    snap_low[REG_STALL]     = model_stall;
    snap_low[REG_BUSY]      = model_busy;
    snap_low[REG_ERRORS]    = model_parity + (model_length << 16);
  endfunction

  function automatic void snap_bounds_high();
    snap_high[REG_TU_COUNT]  = model_tu_first;
    snap_high[REG_BEATS_IN]  = model_beats_in;
    snap_high[REG_BEATS_OUT] = model_beats_out;
    snap_high[REG_STALL]     = model_stall;
    snap_high[REG_BUSY]      = model_busy;
    snap_high[REG_ERRORS]    = model_parity + (model_length << 16);
  endfunction

  // ==========================================================================
  // Source and input monitor
  // ==========================================================================

  itx_tu     drv_q [$];
  itx_tu     drv_cur     = null;
  int        drv_beat    = 0;
  int        src_gap_pct = 0;
  bit        drv_restart = 0;
  bit        drv_pause_due  = 1;
  int        drv_pause_left = 0;
  bit        gap_seen       = 0;
  bit        pause_rows [32] = '{default: 1'b0};
  int        paused_beats   = 0;
  itx_record mon_rec     = null;
  itx_record exp_q [$];
  int        next_id     = 0;
  int        single_config_tus = 0;
  int        either_config_tus = 0;
  longint    last_handshake = 0;

  // completed TUs, in output order
  longint done_cycle    [$];
  int     done_tag      [$];
  int     done_samples  [$];
  longint done_latency  [$];
  longint done_first_in [$];
  longint done_last_in  [$];
  int     done_behind   [$];

  // beats taken so far of the TU with this id
  function automatic int beats_taken(int id);
    if (mon_rec != null && mon_rec.id == id)
      return mon_rec.beats_in;
    foreach (exp_q[i])
      if (exp_q[i].id == id)
        return exp_q[i].beats_in;
    return 0;
  endfunction

  function automatic void finish_input(itx_record rec);
    logic [63:0] beats [$];
    bit          same;
    int          count;
    logic [4:0]  cfg;

    count = res_beat_count(rec.desc);
    rec.total_out = count;
    rec.expects   = 0;
    foreach (rec.cands[c]) begin
      if (rec.expects == 4)
        break;
      cfg = rec.cands[c];
      itx_model::residual_beats(rec.coef, rec.desc, cfg, beats);
      same = 0;
      for (int e = 0; e < rec.expects; e++) begin
        same = 1;
        for (int b = 0; b < count; b++)
          if (rec.expected(e, b) != beats[b]) begin
            same = 0;
            break;
          end
        if (same)
          break;
      end
      if (same)
        continue;
      case (rec.expects)
        0:       rec.expect0 = beats;
        1:       rec.expect1 = beats;
        2:       rec.expect2 = beats;
        default: rec.expect3 = beats;
      endcase
      rec.alive[rec.expects] = 1;
      rec.expects++;
    end
    if (rec.expects == 0)
      fail($sformatf("TU %0d: no configuration to check against", rec.id));
    if (rec.cands.size() == 1)
      single_config_tus++;
    else
      either_config_tus++;
    if (rec.fixed.size() != 0 && rec.fixed.size() != count)
      fail($sformatf("TU %0d (%s): independent expectation has %0d beats, descriptor gives %0d",
                     rec.id, rec.origin, rec.fixed.size(), count));

    // error counts
    if (length_field_error(rec.desc) || rec.last_error) begin
      if (model_length < 16'hFFFF)
        model_length++;
    end
    if (rec.nonzero[0] != rec.desc[DESC_PARITY]) begin
      if (model_parity < 16'hFFFF)
        model_parity++;
    end
    model_tu_done++;
    exp_q.push_back(rec);
  endfunction

  always @(posedge core_clk) begin : source
    int row;
    int column;
    int total;
    logic [4:0] snapshot [$];

    // input monitor
    if (coef_valid === 1'b1 && coef_ready === 1'b1) begin
      last_handshake = core_cycle;
      if (core_rst_n !== 1'b1)
        fail("coefficient beat accepted while core_rst_n is low");
      // a beat inside a TU after a cycle without coef_valid, by row of its strip
      if (mon_rec != null && gap_seen) begin
        coef_position(mon_rec.desc, mon_rec.beats_in, row, column);
        pause_rows[row] = 1;
        paused_beats++;
      end
      gap_seen = 0;
      if (mon_rec == null) begin
        mon_rec          = new();
        mon_rec.id       = next_id++;
        mon_rec.desc     = coef_desc;
        mon_rec.tag      = (drv_cur != null) ? drv_cur.tag : -1;
        mon_rec.origin   = (drv_cur != null) ? drv_cur.origin : "";
        mon_rec.first_in = core_cycle;
        mon_rec.first_valid = -1;
        if (drv_cur != null && drv_beat == 0)
          mon_rec.fixed = drv_cur.fixed;
        snapshot = cands;
        if ($realtime == collapse_time)
          foreach (prev_cands[i])
            snapshot.push_back(prev_cands[i]);
        mon_rec.cands = snapshot;
        mon_rec.clear();
        mon_rec.beats_in   = 0;
        mon_rec.nonzero    = 0;
        mon_rec.last_error = 0;
        model_tu_first++;
        if (in_block == 0)
          busy_periods++;
        in_block++;
      end
      total = coef_beat_count(mon_rec.desc);
      coef_position(mon_rec.desc, mon_rec.beats_in, row, column);
      for (int i = 0; i < 4; i++) begin
        mon_rec.coef[row][column + i] = int'($signed(coef_data[16 * i +: 16]));
        if (coef_data[16 * i +: 16] != 16'h0)
          mon_rec.nonzero++;
      end
      if (coef_last !== (mon_rec.beats_in == total - 1))
        mon_rec.last_error = 1;
      mon_rec.beats_in++;
      model_beats_in++;
      if (mon_rec.beats_in == total) begin
        mon_rec.last_in = core_cycle;
        finish_input(mon_rec);
        mon_rec = null;
      end
    end else if (coef_valid !== 1'b1 && core_rst_n === 1'b1) begin
      gap_seen = 1;
    end

    // source state
    if (core_rst_n !== 1'b1 || drv_restart) begin
      drv_beat      = 0;
      drv_restart   = 0;
      drv_pause_due = 1;
      gap_seen      = 0;
    end else if (coef_valid === 1'b1 && coef_ready === 1'b1) begin
      drv_beat++;
      drv_pause_due = 1;
      if (drv_beat == drv_cur.beats.size()) begin
        drv_cur  = null;
        drv_beat = 0;
      end
    end

    // next offer
    if (drv_cur == null && drv_q.size() != 0) begin
      drv_cur       = drv_q.pop_front();
      drv_beat      = 0;
      drv_pause_due = 1;
    end
    if (drv_cur != null && drv_pause_due) begin
      drv_pause_left = (drv_beat < drv_cur.pause.size()) ? drv_cur.pause[drv_beat] : 0;
      drv_pause_due  = 0;
    end
    if (drv_cur == null) begin
      coef_valid <= 1'b0;
      coef_last  <= itx_gen::noise() >> 63;
      coef_data  <= 64'(rnd32()) << 32 | 64'(rnd32());
      coef_desc  <= 17'(itx_gen::noise());
    end else if (coef_valid === 1'b1 && coef_ready !== 1'b1 && core_rst_n === 1'b1) begin
      coef_valid <= 1'b1;
    end else if (core_rst_n === 1'b1 && (drv_pause_left > 0 ||
                                         (src_gap_pct != 0 && rnd(100) < src_gap_pct))) begin
      // the lines carry other values while valid is low
      if (drv_pause_left > 0)
        drv_pause_left--;
      coef_valid <= 1'b0;
      coef_last  <= itx_gen::noise() >> 63;
      coef_data  <= itx_gen::noise();
      coef_desc  <= 17'(itx_gen::noise());
    end else begin
      coef_valid <= 1'b1;
      coef_data  <= drv_cur.beats[drv_beat][63:0];
      coef_last  <= drv_cur.beats[drv_beat][64];
      // the descriptor matters with the first beat only
      coef_desc  <= (drv_beat == 0) ? drv_cur.desc : 17'(rnd32());
    end
  end

  // ==========================================================================
  // Sink and output checker
  // ==========================================================================

  localparam int SINK_READY    = 0;
  localparam int SINK_RANDOM   = 1;
  localparam int SINK_WAIT     = 2;
  localparam int SINK_HOLD_LOW = 3;

  int sink_mode  = SINK_HOLD_LOW;
  int sink_pct   = 50;
  int sink_delay = 0;

  always @(posedge core_clk) begin : sink
    case (sink_mode)
      SINK_READY:
        res_ready <= 1'b1;
      SINK_RANDOM:
        res_ready <= (rnd(100) < sink_pct);
      SINK_WAIT: begin
        // ready only after valid has been seen, for a random number of cycles
        if (res_valid === 1'b1 && res_ready === 1'b1)
          res_ready <= 1'b0;
        else if (res_valid === 1'b1) begin
          if (sink_delay == 0) begin
            res_ready  <= 1'b1;
            sink_delay  = rnd(4);
          end else
            sink_delay--;
        end else
          res_ready <= 1'b0;
      end
      default:
        res_ready <= 1'b0;
    endcase
  end

  always @(posedge core_clk) begin : output_check
    itx_record rec;
    logic [63:0] want;
    bit any;
    int left;

    if (res_valid === 1'b1 && exp_q.size() != 0 && exp_q[0].beats_out == 0 && exp_q[0].first_valid < 0)
      exp_q[0].first_valid = core_cycle;

    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      last_handshake = core_cycle;
      model_beats_out++;
      if (exp_q.size() == 0)
        fail($sformatf("residual beat 0x%016h with no TU expected", res_data));
      else begin
        rec = exp_q[0];
        any  = 0;
        left = 0;
        for (int c = 0; c < rec.expects; c++)
          if (rec.alive[c]) begin
            if (rec.expected(c, rec.beats_out) !== res_data)
              rec.alive[c] = 0;
            else
              any = 1;
          end
        for (int c = 0; c < rec.expects; c++)
          left += rec.alive[c];
        if (!any && left == 0 && rec.expects != 0) begin
          want = rec.expected(0, rec.beats_out);
          fail($sformatf("TU %0d (%s, %0dx%0d, desc 0x%05h, %0d configurations): beat %0d got 0x%016h, expected 0x%016h",
                         rec.id, rec.origin, 1 << log2_width(rec.desc), 1 << log2_height(rec.desc), rec.desc,
                         rec.cands.size(), rec.beats_out, res_data, want));
          rec.expects = 0;
        end
        if (rec.fixed.size() > rec.beats_out && rec.fixed[rec.beats_out] !== res_data)
          fail($sformatf("TU %0d (%s): beat %0d got 0x%016h, independent expectation 0x%016h",
                         rec.id, rec.origin, rec.beats_out, res_data, rec.fixed[rec.beats_out]));
        if (res_last !== (rec.beats_out == rec.total_out - 1))
          fail($sformatf("TU %0d: res_last is %b on beat %0d of %0d", rec.id, res_last, rec.beats_out, rec.total_out));
        rec.beats_out++;
        if (rec.beats_out == rec.total_out) begin
          done_cycle.push_back(core_cycle);
          done_tag.push_back(rec.tag);
          done_samples.push_back(4 * rec.total_out);
          done_latency.push_back(rec.first_valid - rec.last_in);
          done_first_in.push_back(rec.first_in);
          done_last_in.push_back(rec.last_in);
          // the next group's luma TU in a 4:2:0 stream
          done_behind.push_back(beats_taken(rec.id + 3));
          void'(exp_q.pop_front());
          in_block--;
        end
      end
    end
  end

  // ==========================================================================
  // Reset handling in the bench
  // ==========================================================================


  // A core reset discards every TU in the block and clears the counters.
  always @(negedge core_rst_n) begin
    core_reset_seen = 1;
    core_reset_count++;
    core_reset_time = $realtime;
    before_reset[REG_TU_COUNT]  = model_tu_first;
    before_reset[REG_BEATS_IN]  = model_beats_in;
    before_reset[REG_BEATS_OUT] = model_beats_out;
    before_reset[REG_STALL]     = model_stall;
    before_reset[REG_BUSY]      = model_busy;
    before_reset[REG_ERRORS]    = model_parity + (model_length << 16);
    exp_q.delete();
    mon_rec     = null;
    drv_restart = 1;
    clear_counter_model();
  end

  always @(posedge core_rst_n) begin
    if (core_reset_seen) begin
      core_out_once      = 1;
      core_release_edges = 0;
    end
  end

  // A configuration reset restores CTRL, and a TU may take the reset value
  // once it arrives.
  always @(negedge cfg_rst_n) begin
    cfg_reset_seen = 1;
    cfg_reset_count++;
    ctrl_model = CTRL_RESET;
    add_cand(CTRL_RESET);
  end

  always @(posedge cfg_rst_n) begin
    if (cfg_reset_seen) begin
      cfg_out_once      = 1;
      cfg_release_edges = 0;
    end
  end

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  bit          prev_res_valid  = 0;
  bit          prev_res_ready  = 0;
  logic [63:0] prev_res_data   = '0;
  bit          prev_res_last   = 0;
  bit          prev_coef_valid = 0;
  bit          prev_coef_ready = 0;
  logic [63:0] prev_coef_data  = '0;
  bit          prev_coef_last  = 0;
  longint      prev_core_resets = 0;

  always @(posedge core_clk) begin : core_checks
    bit in_reset;
    in_reset = (core_rst_n !== 1'b1) || (core_release_edges < 2);

    if (core_out_once) begin
      control_known: assert (!$isunknown({coef_ready, res_valid, res_last}))
        else fail($sformatf("control output unknown: coef_ready %b res_valid %b res_last %b",
                            coef_ready, res_valid, res_last));
    end

    if (core_reset_seen && in_reset) begin
      ready_in_reset: assert (coef_ready === 1'b0)
        else fail("coef_ready is not low while the core domain is in reset");
      valid_in_reset: assert (res_valid === 1'b0)
        else fail("res_valid is not low while the core domain is in reset");
    end

    if (core_reset_seen) begin
      last_with_valid: assert (!(res_last === 1'b1 && res_valid !== 1'b1))
        else fail("res_last is high without res_valid");
    end

    if (prev_res_valid && !prev_res_ready && prev_core_resets == core_reset_count) begin
      res_held: assert (res_valid === 1'b1 && res_data === prev_res_data && res_last === prev_res_last)
        else fail($sformatf("residual beat changed before it was taken (valid %b data 0x%016h was 0x%016h)",
                            res_valid, res_data, prev_res_data));
    end

    // stall_q is set in this cycle, so the input must be held
    if (prev_res_valid && !prev_res_ready && prev_core_resets == core_reset_count && !in_reset) begin
      ready_in_stall: assert (coef_ready !== 1'b1)
        else fail("coef_ready is high in the cycle after res_valid high with res_ready low");
    end

    if (prev_coef_valid && !prev_coef_ready && prev_core_resets == core_reset_count && !in_reset) begin
      coef_held: assert (coef_valid === 1'b1 && coef_data === prev_coef_data && coef_last === prev_coef_last)
        else fail("source changed a coefficient beat before it was taken");
    end

    prev_res_valid   = (res_valid === 1'b1);
    prev_res_ready   = (res_ready === 1'b1);
    prev_res_data    = res_data;
    prev_res_last    = (res_last === 1'b1);
    prev_coef_valid  = (coef_valid === 1'b1);
    prev_coef_ready  = (coef_ready === 1'b1);
    prev_coef_data   = coef_data;
    prev_coef_last   = (coef_last === 1'b1);
    prev_core_resets = core_reset_count;
    if (core_release_edges < 99)
      core_release_edges++;
  end

  bit          prev_reg_ack   = 0;
  bit          prev_reg_req   = 0;
  bit          prev_reg_we    = 0;
  logic [31:0] prev_reg_rdata = '0;
  longint      prev_cfg_resets = 0;

  always @(posedge cfg_clk) begin : cfg_checks
    bit in_reset;
    in_reset = (cfg_rst_n !== 1'b1) || (cfg_release_edges < 2);

    if (cfg_out_once) begin
      ack_known: assert (!$isunknown(reg_ack))
        else fail("reg_ack is unknown");
    end

    if (cfg_reset_seen && in_reset) begin
      ack_in_reset: assert (reg_ack === 1'b0)
        else fail("reg_ack is not low while the configuration domain is in reset");
    end

    if (prev_cfg_resets == cfg_reset_count && !in_reset && cfg_out_once) begin
      ack_rise: assert (!(reg_ack === 1'b1 && !prev_reg_ack && !prev_reg_req))
        else fail("reg_ack rose without reg_req");
      ack_hold: assert (!(prev_reg_ack && prev_reg_req && reg_ack !== 1'b1))
        else fail("reg_ack fell while reg_req was high");
      ack_fall: assert (!(prev_reg_ack && reg_ack === 1'b0 && prev_reg_req))
        else fail("reg_ack fell before reg_req fell");
      rdata_held: assert (!(prev_reg_ack && reg_ack === 1'b1 && !prev_reg_we && reg_rdata !== prev_reg_rdata))
        else fail("reg_rdata changed while reg_ack was high");
    end

    prev_reg_ack    = (reg_ack === 1'b1);
    prev_reg_req    = (reg_req === 1'b1);
    prev_reg_we     = (reg_we === 1'b1);
    prev_reg_rdata  = reg_rdata;
    prev_cfg_resets = cfg_reset_count;
    if (cfg_release_edges < 99)
      cfg_release_edges++;
  end

  // ==========================================================================
  // Stall response and counters
  // ==========================================================================

  longint stall_start  = -1;
  longint stall_max    = 0;
  int     stall_events = 0;

  always @(posedge core_clk) begin : stall_measure
    bit cond;
    if (core_rst_n !== 1'b1) begin
      stall_start     = -1;
      stall_cond_prev = 0;
    end else begin
      if (stall_start >= 0 && coef_ready !== 1'b1) begin
        if (core_cycle - stall_start > stall_max)
          stall_max = core_cycle - stall_start;
        stall_start = -1;
      end
      cond = (res_valid === 1'b1 && res_ready !== 1'b1);
      if (cond && coef_ready === 1'b1 && stall_start < 0) begin
        stall_start = core_cycle;
        stall_events++;
      end
      if (stall_cond_prev)
        model_stall++;
      if (in_block > 0)
        model_busy++;
      stall_cond_prev = cond;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    #1;
    wait (watchdog_ns > 0);
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: test %s did not finish within %0d ns", test_name, watchdog_ns));
    report();
  end

  function automatic string pending_state();
    string text;
    text = $sformatf("coef_ready %b res_valid %b, %0d TUs awaiting residuals", coef_ready, res_valid, exp_q.size());
    if (exp_q.size() != 0)
      text = {text, $sformatf(", oldest TU %0d %0dx%0d with %0d of %0d residual beats", exp_q[0].id,
                              1 << log2_width(exp_q[0].desc), 1 << log2_height(exp_q[0].desc),
                              exp_q[0].beats_out, exp_q[0].total_out)};
    if (mon_rec != null)
      text = {text, $sformatf(", TU %0d %0dx%0d in input with %0d of %0d beats", mon_rec.id,
                              1 << log2_width(mon_rec.desc), 1 << log2_height(mon_rec.desc),
                              mon_rec.beats_in, coef_beat_count(mon_rec.desc))};
    else if (drv_cur != null)
      text = {text, $sformatf(", next TU %0dx%0d not accepted", 1 << log2_width(drv_cur.desc),
                              1 << log2_height(drv_cur.desc))};
    return text;
  endfunction

  always @(posedge core_clk) begin : progress
    if ((exp_q.size() != 0 || drv_cur != null || drv_q.size() != 0) && core_rst_n === 1'b1 &&
        sink_mode != SINK_HOLD_LOW && core_cycle - last_handshake > 30000) begin
      fail($sformatf("no beat moved on either stream for 30000 cycles with work pending (deadlock): %s",
                     pending_state()));
      report();
    end
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic push(itx_tu tu);
    drv_q.push_back(tu);
  endtask

  task automatic wait_offered();
    while (drv_q.size() != 0 || drv_cur != null)
      @(posedge core_clk);
  endtask

  task automatic wait_drained();
    while (drv_q.size() != 0 || drv_cur != null || mon_rec != null || exp_q.size() != 0)
      @(posedge core_clk);
    repeat (4) @(posedge core_clk);
  endtask

  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic cfg_cycles(int n);
    repeat (n) @(posedge cfg_clk);
  endtask

  // average cycles per TU over the TUs of a tag, after the first skip of them
  function automatic real tag_rate(int tag, int skip, output int samples, output int intervals);
    longint cycles [$];
    samples = 0;
    foreach (done_tag[i])
      if (done_tag[i] == tag) begin
        cycles.push_back(done_cycle[i]);
        samples = done_samples[i];
      end
    intervals = cycles.size() - 1 - skip;
    if (intervals < 1)
      return -1.0;
    return real'(cycles[cycles.size() - 1] - cycles[skip]) / intervals;
  endfunction

  function automatic longint tag_latency_max(int tag, output int count);
    longint worst;
    worst = -1;
    count = 0;
    foreach (done_tag[i])
      if (done_tag[i] == tag) begin
        count++;
        if (done_latency[i] > worst)
          worst = done_latency[i];
      end
    return worst;
  endfunction

  // The block treats alike every 4x4 TU that finds it idle, and every TU of a
  // burst of them, whichever bank and strip buffer it takes. A bank that is
  // handed to the row engine late shows as a spread of their latencies.
  function automatic void check_latency_spread(int tag, string where);
    longint least;
    longint most;
    least = -1;
    most  = -1;
    foreach (done_tag[i])
      if (done_tag[i] == tag) begin
        if (least < 0 || done_latency[i] < least)
          least = done_latency[i];
        if (done_latency[i] > most)
          most = done_latency[i];
      end
    if (least != most)
      fail($sformatf("latency %s: 4x4 TUs took %0d to %0d cycles, expected one value", where, least, most));
  endfunction

  // the configuration has been transferred once cands holds a single value
  task automatic settle_config();
    logic [31:0] status;
    cfg_cycles(40);
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b0)
      fail($sformatf("STATUS reads 0x%08h, a configuration transfer is still in flight", status));
    cands.delete();
    cands.push_back(ctrl_model);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_pulse(int cycles);
    real offset;
    @(posedge core_clk);
    offset = core_period * (0.1 + 0.8 * rnd(1000) / 1000.0);
    #(offset);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(offset);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(int cycles);
    real offset;
    @(posedge cfg_clk);
    offset = cfg_period * (0.1 + 0.8 * rnd(1000) / 1000.0);
    #(offset);
    cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    #(offset);
    cfg_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    fork
      core_reset_pulse(4);
      cfg_reset_pulse(4);
    join
  endtask

  task automatic power_on_reset();
    res_ready = 1'b0;
    #(2.0);
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #(0.7);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    cands.delete();
    cands.push_back(CTRL_RESET);
    ctrl_model = CTRL_RESET;
    core_cycles(4);
  endtask

  // ==========================================================================
  // Counter checks
  // ==========================================================================

  task automatic read_counters(output logic [31:0] value [4:9]);
    reg_write(REG_SNAP, 32'h1);
    for (int a = REG_TU_COUNT; a <= REG_ERRORS; a++)
      reg_read(6'(a), value[a]);
  endtask

  // exact while the block is idle, except the busy count
  task automatic check_counters_idle(string where);
    logic [31:0] value [4:9];
    longint      slack;
    wait_drained();
    read_counters(value);
    if (value[REG_TU_COUNT] !== 32'(model_tu_done))
      fail($sformatf("%s: TU_COUNT %0d, expected %0d", where, value[REG_TU_COUNT], model_tu_done));
    if (value[REG_BEATS_IN] !== 32'(model_beats_in))
      fail($sformatf("%s: BEATS_IN %0d, expected %0d", where, value[REG_BEATS_IN], model_beats_in));
    if (value[REG_BEATS_OUT] !== 32'(model_beats_out))
      fail($sformatf("%s: BEATS_OUT %0d, expected %0d", where, value[REG_BEATS_OUT], model_beats_out));
    if (value[REG_STALL] !== 32'(model_stall))
      fail($sformatf("%s: STALL_CYCLES %0d, expected %0d", where, value[REG_STALL], model_stall));
    if (value[REG_ERRORS] !== {16'(model_length), 16'(model_parity)})
      fail($sformatf("%s: ERRORS 0x%08h, expected %0d length and %0d parity errors", where,
                     value[REG_ERRORS], model_length, model_parity));
    // entry and exit of a TU may each count one cycle either way
    slack = 2 * busy_periods + 2;
    if (longint'(value[REG_BUSY]) < model_busy - slack || longint'(value[REG_BUSY]) > model_busy + slack)
      fail($sformatf("%s: BUSY_CYCLES %0d, expected %0d within %0d", where, value[REG_BUSY], model_busy, slack));
    $display("COUNTERS %s: TU %0d in %0d out %0d stall %0d busy %0d errors 0x%08h", where,
             value[REG_TU_COUNT], value[REG_BEATS_IN], value[REG_BEATS_OUT], value[REG_STALL],
             value[REG_BUSY], value[REG_ERRORS]);
  endtask

  // a snapshot taken during traffic lies between the counts at request and acknowledge
  task automatic check_snapshot_bounds(string where);
    logic [31:0] value [4:9];
    longint      slack;
    reg_write(REG_SNAP, 32'h1);
    for (int a = REG_TU_COUNT; a <= REG_ERRORS; a++)
      reg_read(6'(a), value[a]);
    for (int a = REG_TU_COUNT; a <= REG_ERRORS; a++) begin
      slack = (a == REG_BUSY || a == REG_STALL) ? 2 * busy_periods + 2 : 0;
      if (a == REG_ERRORS) begin
        if (value[a][15:0] < snap_low[a][15:0] || value[a][15:0] > snap_high[a][15:0] ||
            value[a][31:16] < snap_low[a][31:16] || value[a][31:16] > snap_high[a][31:16])
          fail($sformatf("%s: snapshot ERRORS 0x%08h outside 0x%08h to 0x%08h", where, value[a],
                         snap_low[a], snap_high[a]));
      end else if (longint'(value[a]) < snap_low[a] - slack || longint'(value[a]) > snap_high[a] + slack)
        fail($sformatf("%s: snapshot of register 0x%02h is %0d, outside %0d to %0d", where, a, value[a],
                       snap_low[a], snap_high[a]));
    end
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    real rate;
    int  samples;
    int  intervals;
    sink_mode = SINK_READY;
    for (int i = 0; i < 6; i++)
      push(new_tu(make_desc(6, 6, flags_of(0, 0, 0, 0, 0, 0, 0, 0, 0, rnd(2))),
                  (i == 2) ? STYLE_EXTREME : STYLE_DENSE, 1));
    wait_drained();
    rate = tag_rate(1, 1, samples, intervals);
    if (rate < 0)
      fail("workload: too few 64x64 TUs completed to measure the rate");
    $display("FIGURE tu64_cycles %0d", longint'($ceil(rate)));
    if (rate > 6600.0)
      fail($sformatf("64x64 TUs take %0.1f cycles each, above 6600", rate));
    if (rate > RATE_LIMIT * 4096)
      fail($sformatf("64x64 TUs take %0.3f cycles per sample, above %0.3f", rate / 4096, RATE_LIMIT));
  endtask

  // ==========================================================================
  // Test: back-to-back 4x4 with the secondary transform
  // ==========================================================================

  task automatic test_tu4();
    real rate;
    int  samples;
    int  intervals;
    sink_mode = SINK_READY;
    for (int i = 0; i < 400; i++)
      push(sec4_tu(1));
    wait_drained();
    rate = tag_rate(1, 8, samples, intervals);
    if (rate < 0)
      fail("tu4: too few TUs completed to measure the rate");
    $display("FIGURE tu4_cycles %0d", longint'($ceil(rate)));
    if (rate > 27.0)
      fail($sformatf("4x4 TUs take %0.2f cycles each, above 27", rate));
  endtask

  // ==========================================================================
  // Test: every size and kernel
  // ==========================================================================

  logic [4:0] ctrl_values_sizes [2] = '{5'h1E, 5'h1F};
  localparam int PAUSED_TAG = 99;

  task automatic size_burst(int log2w, int log2h, int bit_depth, int tag, bit check_rate);
    int  count;
    int  variants [$];
    real rate;
    int  samples;
    int  intervals;
    if (log2w == 6 || log2h == 6)
      variants = '{0, 3, 10, 12};
    else
      variants = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11};
    foreach (variants[v])
      push(new_tu(make_desc(log2w, log2h, variant_flags(variants[v])),
                  (v == 2) ? STYLE_EXTREME : ((v % 2) ? STYLE_DENSE : STYLE_SPARSE), tag));
    wait_drained();
    if (check_rate) begin
      rate = tag_rate(tag, 1, samples, intervals);
      $display("RATE %0dx%0d %0d-bit: %0.1f cycles per TU, %0.3f cycles per sample over %0d TUs",
               1 << log2w, 1 << log2h, bit_depth, rate, rate / samples, intervals);
      if (rate < 0)
        fail($sformatf("%0dx%0d: too few TUs to measure the rate", 1 << log2w, 1 << log2h));
      else if (rate > RATE_LIMIT * samples)
        fail($sformatf("%0dx%0d TUs back to back take %0.3f cycles per sample, above %0.3f",
                       1 << log2w, 1 << log2h, rate / samples, RATE_LIMIT));
    end

    // The same size from a source that pauses, one TU before every beat and
    // one at random beats. These are sent after the rate burst has drained
    // and are checked for their residuals only.
    push(paused(new_tu(make_desc(log2w, log2h, variant_flags(variants[rnd(variants.size())])),
                       STYLE_DENSE, PAUSED_TAG), 100, 3));
    push(paused(new_tu(make_desc(log2w, log2h, variant_flags(variants[rnd(variants.size())])),
                       random_style(), PAUSED_TAG), 30, 8));
    wait_drained();
  endtask

  // every row position of a strip had a beat that followed a pause
  task automatic check_pause_rows(string where, int rows);
    int missing;
    missing = 0;
    for (int r = 0; r < rows; r++)
      if (!pause_rows[r])
        missing++;
    $display("PAUSES %s: %0d beats after a pause, %0d of %0d strip rows reached", where, paused_beats,
             rows - missing, rows);
    if (missing != 0)
      fail($sformatf("%s: %0d strip rows never followed a pause of the source", where, missing));
  endtask

  task automatic test_sizes();
    int  tag;
    real rate;
    int  samples;
    int  intervals;
    sink_mode = SINK_READY;
    tag = 100;
    foreach (ctrl_values_sizes[d]) begin
      ctrl_write(ctrl_values_sizes[d]);
      for (int lw = 2; lw <= 6; lw++)
        for (int lh = 2; lh <= 6; lh++) begin
          size_burst(lw, lh, ctrl_values_sizes[d][CTRL_BD10] ? 10 : 8, tag, d == 0 || (lw < 6 && lh < 6));
          tag++;
        end
    end

    // 32x4 and 4x32 alternating
    for (int i = 0; i < 10; i++)
      push(new_tu(make_desc((i % 2) ? 2 : 5, (i % 2) ? 5 : 2, variant_flags(rnd(12))), random_style(), 50));
    wait_drained();
    rate = tag_rate(50, 2, samples, intervals);
    $display("RATE 32x4 and 4x32 alternating: %0.1f cycles per TU", rate);
    if (rate < 0 || rate > 218.0)
      fail($sformatf("32x4 and 4x32 back to back take %0.1f cycles per TU, above 218", rate));
    check_pause_rows("sizes", 32);
    check_counters_idle("sizes");
  endtask

  // ==========================================================================
  // Test: secondary transform latency
  // ==========================================================================

  task automatic test_latency();
    longint worst;
    longint value;
    int     count;
    itx_tu  ahead;
    itx_tu  sec;
    int     ahead_sizes [10][2] = '{'{6, 6}, '{5, 5}, '{5, 2}, '{2, 5}, '{4, 4},
                                   '{3, 3}, '{6, 4}, '{4, 6}, '{3, 5}, '{5, 3}};
    sink_mode = SINK_READY;
    worst = -1;

    // from an idle block
    for (int i = 0; i < 6; i++) begin
      push(sec4_tu(1));
      wait_drained();
      core_cycles(rnd(20));
    end
    value = tag_latency_max(1, count);
    $display("LATENCY idle: %0d cycles over %0d TUs", value, count);
    if (count != 6)
      fail("latency: idle TUs missing");
    check_latency_spread(1, "idle");
    worst = (value > worst) ? value : worst;

    // back-to-back burst
    for (int i = 0; i < 24; i++)
      push(sec4_tu(2));
    wait_drained();
    value = tag_latency_max(2, count);
    $display("LATENCY burst: %0d cycles over %0d TUs", value, count);
    check_latency_spread(2, "burst");
    worst = (value > worst) ? value : worst;

    // directly behind large TUs
    for (int i = 0; i < 4; i++) begin
      case (i)
        0, 1:    push(new_tu(make_desc(6, 6, flags_of(0, 0, 0, 0, 0, 0, 0, 0, 0, 0)), STYLE_DENSE, 9));
        2:       push(new_tu(make_desc(5, 5, flags_of(1, 0, 1, 1, 0, 0, 0, 0, 0, 1)), STYLE_DENSE, 9));
        default: push(new_tu(make_desc(6, 4, flags_of(0, 0, 0, 0, 0, 0, 0, 0, 0, 0)), STYLE_SPARSE, 9));
      endcase
      push(sec4_tu(3));
      push(sec4_tu(3));
      wait_drained();
    end
    value = tag_latency_max(3, count);
    $display("LATENCY behind large TUs: %0d cycles over %0d TUs", value, count);
    worst = (value > worst) ? value : worst;

    // behind TUs whose source paused inside them
    for (int i = 0; i < 32; i++) begin
      ahead = new_tu(make_desc(ahead_sizes[i % 10][0], ahead_sizes[i % 10][1], variant_flags(rnd(13))),
                     random_style(), 9);
      case (i % 4)
        0: void'(paused(ahead, 25, 6));
        1: void'(paused(ahead, 100, 3));
        default: begin
          // one pause late in the TU, its place and length swept
          void'(paused(ahead, 0, 1));
          ahead.pause[ahead.beats.size() - 1 - (i / 4) % 4] = 1 + 5 * (i / 4);
        end
      endcase
      if (i % 5 == 4)
        push(paused(random_tu(9, 4), 40, 4));
      push(ahead);
      if (i % 3 == 2)
        push(paused(random_tu(9, 3), 50, 3));
      // the first 4x4 follows at once or after a gap
      sec = paused(sec4_tu(4), 0, 1);
      sec.pause[0] = (i % 3 == 1) ? (7 * i) % 40 : 0;
      push(sec);
      push((i % 2) ? paused(sec4_tu(4), 100, 2) : sec4_tu(4));
      wait_drained();
    end
    value = tag_latency_max(4, count);
    $display("LATENCY behind paused TUs: %0d cycles over %0d TUs", value, count);
    worst = (value > worst) ? value : worst;

    $display("FIGURE sec_latency_cycles %0d", worst);
    if (worst < 0)
      fail("latency: no 4x4 TU with the secondary transform completed");
    if (worst > 32)
      fail($sformatf("secondary transform latency %0d cycles, above 32", worst));
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================

  task automatic test_stall();
    int pcts [4] = '{50, 85, 15, 97};

    // random backpressure at several densities
    foreach (pcts[p]) begin
      sink_mode   = SINK_RANDOM;
      sink_pct    = pcts[p];
      src_gap_pct = (p == 2) ? 30 : 0;
      for (int i = 0; i < 24; i++)
        push(random_tu(1, (i == 5) ? 6 : 4));
      wait_drained();
    end
    src_gap_pct = 0;

    // a sink that waits for res_valid before raising res_ready
    sink_mode = SINK_WAIT;
    for (int i = 0; i < 40; i++)
      push((i % 3 == 0) ? sec4_tu(2) : random_tu(2, 4));
    push(new_tu(make_desc(6, 6, variant_flags(0)), STYLE_SPARSE, 2));
    wait_drained();

    // long holds with a full output buffer
    for (int i = 0; i < 6; i++) begin
      sink_mode = SINK_HOLD_LOW;
      for (int j = 0; j < 6; j++)
        push(random_tu(3, 3));
      core_cycles(300);
      sink_mode = SINK_RANDOM;
      sink_pct  = 60;
      wait_drained();
    end

    $display("FIGURE stall_cycles %0d", stall_max);
    if (stall_events == 0)
      fail("stall: no cycle had res_valid high, res_ready low and coef_ready high");
    if (stall_max != 1)
      fail($sformatf("stall response %0d cycles, expected 1", stall_max));
    check_counters_idle("stall");

    // Backpressure on reads across SRAM address 128
    // While the row engine reads a 64x64 TU, four TUs of 64, 32, 2 and 32
    // words fill the other bank, so the last one is read across address
    // 128. The extra 64x64 TU in odd rounds moves the pattern to the other
    // bank.
    sink_mode = SINK_RANDOM;
    sink_pct  = 50;
    for (int i = 0; i < 8; i++) begin
      push(new_tu(make_desc(6, 6, variant_flags(0)), STYLE_SPARSE, 4));
      if (i % 2)
        push(new_tu(make_desc(6, 6, variant_flags(0)), STYLE_SPARSE, 4));
      push(new_tu(make_desc(4, 5, variant_flags(0)), STYLE_DENSE, 4));
      push(new_tu(make_desc(3, 5, variant_flags(0)), STYLE_DENSE, 4));
      push(new_tu(make_desc(2, 2, variant_flags(0)), STYLE_DENSE, 4));
      push(new_tu(make_desc(2, 6, variant_flags(0)), STYLE_DENSE, 4));
    end
    wait_drained();
    if (stall_max != 1)
      fail($sformatf("stall response %0d cycles over reads across SRAM address 128, expected 1", stall_max));
    check_counters_idle("stall across SRAM address 128");
  endtask

  // ==========================================================================
  // Test: configuration written in mid-stream
  // ==========================================================================

  task automatic stream_random_tus(int count, int tag, int largest);
    for (int i = 0; i < count; i++)
      push(random_tu(tag, largest));
  endtask

  task automatic case_c();
    itx_tu       tu;
    logic [31:0] status;

    // CTRL written while the core is held in reset
    wait_drained();
    ctrl_write(5'h00);
    settle_config();
    @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b0;
    cfg_cycles(4);
    reg_read(REG_STATUS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS 0x%08h during a core reset, bit 1 expected set", status));
    ctrl_write(5'h1F);
    $display("CONFIG CTRL write during a core reset acknowledged after %0d cfg_clk cycles", access_cfg_cycles);
    core_cycles(2);
    #(0.2);
    core_rst_n = 1'b1;
    if (cands.size() != 1 || cands[0] != 5'h1F)
      fail("case c: bench candidates wrong");

    // the TU after the release must be processed at 10 bits
    tu = new_tu(make_desc(4, 4, flags_of(0, 0, 0, 0, 0, 0, 0, 0, 0, 0)), STYLE_EXTREME, 70);
    itx_model::direct_beats(tu.coef, tu.desc, KERNEL_DCT2, KERNEL_DCT2, 10, tu.fixed);
    tu.origin = "10-bit after CTRL written in core reset";
    push(tu);
    wait_drained();

    // core reset alone after a normal configuration
    ctrl_write(5'h01);
    settle_config();
    core_reset_pulse(4);
    tu = new_tu(make_desc(3, 3, flags_of(1, 0, 1, 1, 0, 0, 0, 0, 0, 1)), STYLE_EXTREME, 71);
    itx_model::direct_beats(tu.coef, tu.desc, KERNEL_DCT2, KERNEL_DCT2, 10, tu.fixed);
    tu.origin = "configuration kept across a core reset";
    push(tu);
    wait_drained();
    reg_expect(REG_CTRL, 32'h01, "CTRL after core reset");
    ctrl_write(CTRL_RESET);
    settle_config();
  endtask

  task automatic test_config();
    logic [4:0] value;
    int         writes;

    // values written in mid-stream
    sink_mode = SINK_READY;
    writes = 0;
    for (int round = 0; round < 3; round++) begin
      sink_mode = (round == 1) ? SINK_RANDOM : SINK_READY;
      sink_pct  = 70;
      stream_random_tus(150, 1, 4);
      while (drv_q.size() > 10) begin
        cfg_cycles(rnd_range(0, 24));
        value = 5'(rnd32());
        value[CTRL_BD10] = ~ctrl_model[CTRL_BD10];
        ctrl_write(value);
        writes++;
      end
      wait_drained();
    end
    $display("CONFIG %0d CTRL writes in mid-stream", writes);

    // 10 to 8 and back, with the rest fixed
    for (int i = 0; i < 8; i++) begin
      stream_random_tus(20, 2, 3);
      cfg_cycles(rnd_range(2, 30));
      ctrl_write((i % 2) ? 5'h1F : 5'h1E);
    end
    wait_drained();

    case_c();
    check_counters_idle("config");
  endtask

  // ==========================================================================
  // Test: 4:2:0 stream
  // ==========================================================================

  task automatic test_yuv();
    itx_tu tu;
    int    horizontal;
    int    vertical;
    real   rate;
    longint first;
    longint last;
    int    groups;
    int    count;
    int    bit_depth;
    logic [16:0] luma;

    sink_mode = SINK_READY;
    groups = 8;
    for (int pass = 0; pass < 2; pass++) begin
      ctrl_write(pass ? 5'h1F : 5'h1E);
      bit_depth = pass ? 10 : 8;
      for (int g = 0; g < groups; g++) begin
        // luma 32x32 intra with implicit selection
        push(new_tu(make_desc(5, 5, flags_of(1, 0, rnd(2), rnd(2), 0, 0, 0, 0, 0, 1)),
                    (g % 3 == 0) ? STYLE_DENSE : STYLE_SPARSE, 10 + pass));
        // chroma with the same bits
        for (int c = 0; c < 2; c++) begin
          tu = new_tu(make_desc(4, 4, flags_of(1, 1, rnd(2), rnd(2), 0, 0, 0, 0, 0, 1)),
                      (g % 2 == 0) ? STYLE_DENSE : STYLE_EXTREME, 10 + pass);
          luma = tu.desc;
          luma[DESC_CHROMA] = 1'b0;
          select_kernels(luma, pass ? 5'h1F : 5'h1E, horizontal, vertical);
          if (horizontal != KERNEL_DST7 || vertical != KERNEL_DST7)
            fail("yuv: the chroma descriptor would not select DST-VII for luma");
          itx_model::direct_beats(tu.coef, tu.desc, KERNEL_DCT2, KERNEL_DCT2, bit_depth, tu.fixed);
          tu.origin = "chroma, DCT-II by rule 1";
          push(tu);
        end
      end
      wait_drained();

      // rate over whole groups, from the end of the first group
      first = -1;
      last  = -1;
      count = 0;
      foreach (done_tag[i])
        if (done_tag[i] == 10 + pass) begin
          count++;
          if (count == 3)
            first = done_cycle[i];
          if (count == 3 * groups)
            last = done_cycle[i];
        end
      if (first < 0 || last < 0)
        fail("yuv: stream incomplete");
      else begin
        rate = real'(last - first) / ((groups - 1) * 1536);
        $display("RATE 4:2:0 stream %0d-bit: %0.3f cycles per sample", bit_depth, rate);
        if (rate > RATE_LIMIT)
          fail($sformatf("4:2:0 stream takes %0.3f cycles per sample, above %0.3f", rate, RATE_LIMIT));
      end
    end

    // chroma with explicit and position bits set
    for (int i = 0; i < 8; i++) begin
      tu = new_tu(make_desc(rnd_range(2, 5), rnd_range(2, 5),
                            flags_of(rnd(2), 1, 1, 1, rnd(2), rnd(2), rnd(2), rnd(2), rnd(4), rnd(2))),
                  random_style(), 12);
      itx_model::direct_beats(tu.coef, tu.desc, KERNEL_DCT2, KERNEL_DCT2, 10, tu.fixed);
      tu.origin = "chroma with explicit or position bits";
      push(tu);
    end
    wait_drained();
    check_counters_idle("yuv");
  endtask

  // ==========================================================================
  // STATUS during a configuration transfer
  // ==========================================================================

  realtime ready_rise_time  = -1.0;
  bit      ready_rise_armed = 0;

  always @(posedge coef_ready) begin
    if (ready_rise_armed && ready_rise_time < 0)
      ready_rise_time = $realtime;
  end

  // A CTRL write in a core reset starts a transfer that can reach the core
  // only after the release, and coef_ready rises only once it has. Bit 0 must
  // therefore read 1 in every access acknowledged before coef_ready rises.
  // Its fall is given 40 cfg_clk and 8 core_clk cycles for the return of the
  // four-phase handshake, and the fall of bit 1 four cfg_clk cycles. A slow
  // core clock widens the transfer so that several reads fall inside it.
  task automatic status_in_transfer(logic [4:0] value, real period);
    logic [31:0] data;
    realtime     started [$];
    realtime     acked [$];
    logic [1:0]  seen [$];
    realtime     release_time;
    realtime     fall;
    realtime     settle;
    real         usual;
    int          in_flight;
    itx_tu       tu;

    wait_drained();
    usual       = core_period;
    core_period = period;
    settle      = 40.0 * cfg_period + 8.0 * period;
    settle_config();

    // CTRL written with the core held in reset
    @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b0;
    cfg_cycles(4);
    ctrl_write(value);
    repeat (4) begin
      reg_read(REG_STATUS, data);
      if (data !== 32'h3)
        fail($sformatf("STATUS 0x%08h in a core reset after a CTRL write, expected 0x00000003", data));
    end

    // reads back to back from the release until well after the transfer
    ready_rise_time  = -1.0;
    ready_rise_armed = 1;
    @(posedge core_clk);
    #(core_period * (0.1 + 0.8 * rnd(1000) / 1000.0));
    core_rst_n   = 1'b1;
    release_time = $realtime;
    while ((ready_rise_time < 0 && $realtime - release_time < 200.0 * cfg_period + 100.0 * period) ||
           (ready_rise_time >= 0 && $realtime - ready_rise_time < settle + 20.0 * cfg_period)) begin
      reg_read(REG_STATUS, data);
      started.push_back(request_time);
      acked.push_back(access_ack_time);
      seen.push_back(data[1:0]);
      if (data[31:2] !== '0)
        fail($sformatf("STATUS 0x%08h, bits above 1 set", data));
    end
    ready_rise_armed = 0;
    if (ready_rise_time < 0) begin
      fail("status: coef_ready did not rise within 200 cfg_clk and 100 core_clk cycles of the core release");
      core_period = usual;
      return;
    end

    fall      = -1.0;
    in_flight = 0;
    foreach (seen[i]) begin
      if (acked[i] < ready_rise_time) begin
        in_flight++;
        if (seen[i][0] !== 1'b1)
          fail($sformatf("STATUS bit 0 read 0 %0.1f cfg_clk cycles after the core release, before coef_ready rose",
                         (acked[i] - release_time) / cfg_period));
      end else if (seen[i][0] === 1'b0) begin
        if (fall < 0)
          fall = started[i];
      end else if (fall >= 0)
        fail("STATUS bit 0 set again after the transfer, with no new one started");
      if (started[i] - ready_rise_time >= settle && seen[i][0] !== 1'b0)
        fail($sformatf("STATUS bit 0 still set %0.1f cfg_clk cycles after coef_ready rose",
                       (started[i] - ready_rise_time) / cfg_period));
      if (started[i] - ready_rise_time >= 4.0 * cfg_period && seen[i][1] !== 1'b0)
        fail($sformatf("STATUS bit 1 still set %0.1f cfg_clk cycles after coef_ready rose",
                       (started[i] - ready_rise_time) / cfg_period));
    end
    if (in_flight == 0)
      fail("status: no STATUS read completed between the core release and coef_ready rising");
    if (fall < 0)
      fail("status: bit 0 never read 0 after the transfer");
    else
      $display("STATUS core_clk %0.3f ns: %0d reads in flight, coef_ready rose %0.1f and bit 0 read 0 from %0.1f cfg_clk cycles after the release",
               period, in_flight, (ready_rise_time - release_time) / cfg_period, (fall - release_time) / cfg_period);

    // the next TU uses the value written in the reset
    if (cands.size() != 1 || cands[0] != value)
      fail("status: bench candidates wrong after the CTRL write in reset");
    tu = new_tu(make_desc(3, 4, flags_of(0, 0, 0, 0, 0, 0, 0, 0, 0, 0)), STYLE_DENSE, 72);
    itx_model::direct_beats(tu.coef, tu.desc, KERNEL_DCT2, KERNEL_DCT2, value[CTRL_BD10] ? 10 : 8, tu.fixed);
    tu.origin = "CTRL written in a core reset, read back by STATUS";
    push(tu);
    wait_drained();
    core_period = usual;
    core_cycles(2);
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================

  task automatic test_regs();
    logic [31:0] data;
    int          parity_tus;
    int          length_tus;
    logic [63:0] saved_state;

    sink_mode = SINK_READY;

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'h1E, "CTRL reset value");
    cfg_cycles(32);
    reg_expect(REG_STATUS, 32'h0, "STATUS idle");
    reg_expect(REG_SNAP, 32'h0, "SNAP read");
    for (int a = REG_TU_COUNT; a <= REG_ERRORS; a++)
      reg_expect(6'(a), 32'h0, "snapshot before any SNAP");
    for (int a = 6'h0A; a <= 6'h3F; a++)
      reg_expect(6'(a), 32'h0, "unused address");

    // read-only and unused addresses ignore writes
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    for (int a = REG_TU_COUNT; a <= REG_ERRORS; a++)
      reg_write(6'(a), 32'hFFFF_FFFF);
    for (int a = 6'h0A; a <= 6'h3F; a++)
      reg_write(6'(a), (a % 2) ? 32'hFFFF_FFFF : 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after write");
    reg_expect(REG_CTRL, 32'h1E, "CTRL after writes elsewhere");
    reg_expect(REG_STATUS, 32'h0, "STATUS after write");
    for (int a = REG_TU_COUNT; a <= REG_ERRORS; a++)
      reg_expect(6'(a), 32'h0, "snapshot after write");
    for (int a = 6'h0A; a <= 6'h3F; a++)
      reg_expect(6'(a), 32'h0, "unused address after write");

    // CTRL width
    ctrl_write(5'h1F);
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h1F, "CTRL upper bits");
    reg_write(REG_CTRL, 32'hFFFF_FFE0);
    reg_expect(REG_CTRL, 32'h00, "CTRL upper bits only");
    reg_write(REG_CTRL, 32'h0000_0015);
    reg_expect(REG_CTRL, 32'h15, "CTRL pattern");
    ctrl_write(CTRL_RESET);
    reg_expect(REG_CTRL, 32'h1E, "CTRL restored");

    // counters with known traffic and backpressure
    sink_mode = SINK_RANDOM;
    sink_pct  = 60;
    for (int i = 0; i < 30; i++)
      push(random_tu(1, 4));
    check_counters_idle("traffic");
    reg_expect(REG_SNAP, 32'h0, "SNAP read after traffic");

    // parity and length errors
    parity_tus = 0;
    length_tus = 0;
    for (int i = 0; i < 9; i++) begin
      push(new_tu(make_desc(rnd_range(2, 4), rnd_range(2, 4), variant_flags(rnd(13))), random_style(), 2, 0));
      parity_tus++;
    end
    push(new_tu(make_desc(3, 4, variant_flags(1)), STYLE_SPARSE, 3, 1, LAST_EARLY));
    push(new_tu(make_desc(4, 2, variant_flags(0)), STYLE_SPARSE, 3, 1, LAST_MISSING));
    push(new_tu(make_desc(7, 3, variant_flags(0)), STYLE_SPARSE, 3));
    push(new_tu(make_desc(3, 1, variant_flags(1)), STYLE_SPARSE, 3));
    push(new_tu(make_desc(0, 5, variant_flags(2)), STYLE_SPARSE, 3));
    push(new_tu(make_desc(2, 2, variant_flags(1)), STYLE_SPARSE, 3, 1, LAST_MISSING));
    push(new_tu(make_desc(5, 3, variant_flags(6)), STYLE_DENSE, 3, 0, LAST_EARLY));
    length_tus = 7;
    check_counters_idle("errors");
    if (model_length < length_tus || model_parity < parity_tus)
      fail("regs: error TUs were not all counted by the bench");

    // snapshot during traffic
    sink_mode = SINK_RANDOM;
    for (int i = 0; i < 60; i++)
      push(random_tu(4, 3));
    while (drv_q.size() > 5) begin
      check_snapshot_bounds("snapshot during traffic");
      cfg_cycles(rnd(10));
    end
    wait_drained();

    // STATUS during a core reset, counters cleared after it
    @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b0;
    cfg_cycles(4);
    reg_read(REG_STATUS, data);
    if (data[1] !== 1'b1)
      fail($sformatf("STATUS 0x%08h during a core reset, bit 1 expected set", data));
    core_cycles(2);
    #(0.1);
    core_rst_n = 1'b1;
    cfg_cycles(32);
    reg_expect(REG_STATUS, 32'h0, "STATUS after core reset");
    check_counters_idle("after core reset");
    push(random_tu(5, 3));
    check_counters_idle("one TU after core reset");

    // STATUS while the configuration crosses after a core reset
    status_in_transfer(5'h01, core_period);
    status_in_transfer(5'h1F, 12.0);
    status_in_transfer(CTRL_RESET, 5.3);
    check_counters_idle("after CTRL writes in core resets");

    // configuration reset restores CTRL and the snapshot
    ctrl_write(5'h03);
    cfg_reset_pulse(4);
    reg_expect(REG_CTRL, 32'h1E, "CTRL after configuration reset");
    for (int a = REG_TU_COUNT; a <= REG_ERRORS; a++)
      reg_expect(6'(a), 32'h0, "snapshot after configuration reset");
    settle_config();
    push(random_tu(6, 4));
    check_counters_idle("after configuration reset");

    // snapshot kept over a core reset, and the instant of the copy
    snapshot_over_core_reset();
    snapshot_timing(core_period, 6);
    snapshot_timing(12.0, 6);

    // Tests that follow in the same run draw what they drew before these
    // two were added, because the generator is put back.
    saved_state = itx_gen::state;
    writes_keep_snapshot();
    parity_count_past_64();
    itx_gen::state = saved_state;
  endtask

  // ==========================================================================
  // Snapshot against other writes, and a long parity count
  // ==========================================================================

  // The first write checks of the run meet a zero snapshot and zero counts,
  // so they are repeated here with counts that have moved on.
  task automatic writes_keep_snapshot();
    logic [31:0] kept [4:9];
    logic [31:0] data;

    sink_mode = SINK_READY;
    push(random_tu(9, 3));
    wait_drained();
    read_counters(kept);
    push(random_tu(9, 3));
    wait_drained();
    if (32'(model_beats_in) == kept[REG_BEATS_IN])
      fail("writes and snapshot: no beats counted after the snapshot");

    ctrl_write(ctrl_model);
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    for (int a = REG_TU_COUNT; a <= REG_ERRORS; a++)
      reg_write(6'(a), 32'hFFFF_FFFF);
    reg_write(6'h0A, 32'h1);
    reg_write(6'h3F, 32'h1);
    cfg_cycles(8);
    for (int a = REG_TU_COUNT; a <= REG_ERRORS; a++) begin
      reg_read(6'(a), data);
      if (data !== kept[a])
        fail($sformatf("register 0x%02h read 0x%08h after writes to other registers, its snapshot was 0x%08h",
                       a, data, kept[a]));
    end
    check_counters_idle("after writes to other registers");
  endtask

  // Bit 6 and above of the parity count are reached only past 63 errors.
  task automatic parity_count_past_64();
    sink_mode = SINK_READY;
    for (int i = 0; i < 70; i++)
      push(new_tu(make_desc(2, 2, variant_flags(0)), STYLE_DENSE, 2, 0));
    check_counters_idle("70 parity errors");
    if (model_parity < 64)
      fail($sformatf("parity count: only %0d errors counted by the bench", model_parity));
  endtask

  // ==========================================================================
  // Snapshot retention and timing
  // ==========================================================================

  // Registers 0x04 to 0x09 change only with a SNAP write or a configuration
  // reset, so a core reset without an access leaves them as they were.
  task automatic snapshot_over_core_reset();
    logic [31:0] kept [4:9];
    logic [31:0] data;

    sink_mode = SINK_READY;
    push(random_tu(8, 3));
    wait_drained();
    read_counters(kept);
    if (kept[REG_BEATS_IN] == 32'd0)
      fail("snapshot retention: no beats counted before the core reset");

    @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b0;
    cfg_cycles(4);
    for (int a = REG_TU_COUNT; a <= REG_ERRORS; a++) begin
      reg_read(6'(a), data);
      if (data !== kept[a])
        fail($sformatf("register 0x%02h read 0x%08h during a core reset, its snapshot was 0x%08h",
                       a, data, kept[a]));
    end
    core_cycles(2);
    #(0.1);
    core_rst_n = 1'b1;
    cfg_cycles(32);
    for (int a = REG_TU_COUNT; a <= REG_ERRORS; a++) begin
      reg_read(6'(a), data);
      if (data !== kept[a])
        fail($sformatf("register 0x%02h read 0x%08h after a core reset, its snapshot was 0x%08h",
                       a, data, kept[a]));
    end
    check_counters_idle("snapshot after core reset");
  endtask

  // model_stall at each falling core_clk edge, to bound a snapshot in time
  bit      stall_trace_on = 0;
  realtime stall_trace_time [$];
  longint  stall_trace_count [$];
  realtime reg_ack_rise = 0.0;

  always @(negedge core_clk) begin
    if (stall_trace_on) begin
      stall_trace_time.push_back($realtime);
      stall_trace_count.push_back(model_stall);
    end
  end

  always @(posedge reg_ack)
    reg_ack_rise = $realtime;

  function automatic longint stall_count_at(realtime when);
    longint count;
    count = -1;
    foreach (stall_trace_time[i])
      if (stall_trace_time[i] <= when)
        count = stall_trace_count[i];
    return count;
  endfunction

  // With the output held, STALL_CYCLES counts every core cycle. The core
  // copies the counters when it sees the request and holds them while its
  // acknowledge crosses the two-stage synchronizer of the cfg_clk domain, so
  // a snapshot lies between the count at the request and the count 2 cfg_clk
  // periods before reg_ack rises. A slow core clock puts the copy many
  // cfg_clk cycles after the request.
  task automatic snapshot_timing(real period, int snaps);
    real         usual;
    logic [31:0] data;
    realtime     requested;
    realtime     acked;
    longint      low;
    longint      high;

    wait_drained();
    usual       = core_period;
    core_period = period;
    settle_config();
    sink_mode = SINK_HOLD_LOW;
    for (int i = 0; i < 4; i++)
      push(random_tu(9, 3));
    wait (res_valid === 1'b1);
    core_cycles(8);

    for (int s = 0; s < snaps; s++) begin
      stall_trace_time.delete();
      stall_trace_count.delete();
      stall_trace_on = 1;
      cfg_cycles(4 + rnd(8));
      reg_write(REG_SNAP, 32'h1);
      requested = request_time;
      acked     = reg_ack_rise;
      reg_read(REG_STALL, data);
      stall_trace_on = 0;
      low  = stall_count_at(requested);
      high = stall_count_at(acked - 2.0 * cfg_period);
      $display("SNAPSHOT core_clk %0.3f ns: STALL_CYCLES %0d, %0d at the request, %0d two cfg_clk cycles before reg_ack",
               period, data, low, high);
      if (low < 0 || longint'(data) < low - 1 || longint'(data) > high + 1)
        fail($sformatf("core_clk %0.3f ns: snapshot STALL_CYCLES %0d, expected %0d to %0d from the request to 2 cfg_clk cycles before reg_ack",
                       period, data, low, high));
    end

    sink_mode = SINK_READY;
    wait_drained();
    core_period = usual;
    core_cycles(2);
    check_counters_idle($sformatf("snapshot timing at core_clk %0.3f ns", period));
  endtask

  // ==========================================================================
  // Test: resets of the core domain
  // ==========================================================================

  task automatic background_traffic(int count, int tag);
    for (int i = 0; i < count; i++)
      push(random_tu(tag, (rnd(6) == 0) ? 5 : 3));
  endtask

  task automatic check_resume(int tag, string where);
    sink_mode = SINK_RANDOM;
    sink_pct  = 75;
    for (int i = 0; i < 3; i++)
      push(random_tu(tag, 3));
    wait_drained();
    if (cands.size() != 1)
      fail($sformatf("%s: configuration not settled after the sweep", where));
  endtask

  // cycles of a CTRL or SNAP write without resets, in the given clock
  task automatic measure_access(input logic [5:0] addr, output int core_span, output int cfg_span,
                                output int cfg_least);
    longint start_core;
    longint start_cfg;
    core_span = 0;
    cfg_span  = 0;
    cfg_least = 1000;
    repeat (4) begin
      measure_one(addr, start_core, start_cfg);
      core_span = (int'(start_core) > core_span) ? int'(start_core) : core_span;
      cfg_span  = (int'(start_cfg) > cfg_span) ? int'(start_cfg) : cfg_span;
      cfg_least = (int'(start_cfg) < cfg_least) ? int'(start_cfg) : cfg_least;
      cfg_cycles(itx_gen::rnd(5));
    end
  endtask

  task automatic measure_one(input logic [5:0] addr, output longint core_span, output longint cfg_span);
    longint start_core;
    longint start_cfg;
    fork
      reg_write(addr, (addr == REG_CTRL) ? {27'd0, ctrl_model} : 32'h1);
      begin
        @(posedge reg_req);
        start_core = core_cycle;
        start_cfg  = cfg_cycle;
        @(posedge reg_ack);
        core_span = core_cycle - start_core;
        cfg_span  = cfg_cycle - start_cfg;
      end
    join
  endtask

  task automatic first_cycle_access(bit write_ctrl, logic [4:0] value);
    logic [31:0] data;
    master_immediate = !master_busy;
    if (write_ctrl)
      ctrl_write(value);
    else
      reg_read(REG_ID, data);
  endtask

  task automatic test_reset_core();
    int         core_span;
    int         cfg_span;
    int         snap_core;
    int         snap_cfg;
    int         cfg_least;
    logic [4:0] value;
    logic [31:0] data;
    longint     slack;

    measure_access(REG_CTRL, core_span, cfg_span, cfg_least);
    measure_access(REG_SNAP, snap_core, snap_cfg, cfg_least);
    $display("RESET CTRL write up to %0d core cycles, SNAP write up to %0d core cycles", core_span, snap_core);

    // core reset in each cycle of a CTRL transfer, in mid-traffic under backpressure
    for (int k = 0; k <= core_span + 3; k++) begin
      sink_mode = SINK_RANDOM;
      sink_pct  = 40;
      background_traffic(6, 1);
      core_cycles(rnd_range(20, 120));
      value = 5'(rnd32());
      value[CTRL_BD10] = ~ctrl_model[CTRL_BD10];
      fork
        ctrl_write(value);
        begin
          @(posedge reg_req);
          repeat (k) @(posedge core_clk);
          if (drv_q.size() < 2)
            background_traffic(2, 1);
          core_reset_pulse(4);
          // a beat is waiting at the release, and an access starts with it
          if (drv_cur == null && drv_q.size() == 0)
            fail("reset sweep: no beat offered after the release");
          first_cycle_access(0, 0);
        end
      join
      reg_expect(REG_CTRL, {27'd0, value}, "CTRL after core reset in transfer");
      check_resume(2, $sformatf("core reset %0d cycles into a CTRL write", k));
    end

    // core reset in each cycle of a SNAP transfer
    for (int k = 0; k <= snap_core + 3; k++) begin
      sink_mode = SINK_RANDOM;
      background_traffic(4, 3);
      core_cycles(rnd_range(20, 60));
      fork
        reg_write(REG_SNAP, 32'h1);
        begin
          @(posedge reg_req);
          repeat (k) @(posedge core_clk);
          core_reset_pulse(4);
        end
      join
      // counts from before the reset, zeros, or counts taken after the release
      snap_bounds_high();
      for (int a = REG_TU_COUNT; a <= REG_ERRORS && reset_met_access; a++) begin
        reg_read(6'(a), data);
        slack = (a == REG_BUSY || a == REG_STALL) ? 2 * busy_periods + 2 : 0;
        if (longint'(data) > snap_high[a] + slack &&
            (longint'(data) < snap_low[a] - slack || longint'(data) > before_reset[a] + slack))
          fail($sformatf("SNAP with a core reset %0d cycles in: register 0x%02h is %0d, neither %0d to %0d before the reset nor at most %0d after it",
                         k, a, data, snap_low[a], before_reset[a], snap_high[a]));
      end
      check_resume(4, $sformatf("core reset %0d cycles into a SNAP write", k));
    end

    // core reset with a full output buffer and res_ready low
    for (int i = 0; i < 4; i++) begin
      sink_mode = SINK_HOLD_LOW;
      background_traffic(8, 5);
      core_cycles(rnd_range(100, 400));
      core_reset_pulse(4);
      fork
        first_cycle_access(1, 5'(rnd32()));
      join
      check_resume(6, "core reset under backpressure");
    end

    // core reset with nothing on the register port, then a CTRL write at once
    background_traffic(5, 7);
    core_cycles(50);
    core_reset_pulse(4);
    first_cycle_access(1, 5'h1F);
    check_resume(8, "CTRL write at the core release");

    case_c();
    check_counters_idle("core resets");

    // Resets from the pins in scan mode
    // With scan_mode at 1 the bypass passes each reset pin to its domain in
    // place of the synchronizer, and the block must leave reset and run as
    // usual. This part comes last so that the parts above keep their
    // stimulus.
    scan_mode = 1'b1;
    both_reset_pulse();
    first_cycle_access(0, 0);
    reg_expect(REG_CTRL, 32'h1E, "CTRL after both resets in scan mode");
    settle_config();
    check_resume(12, "both resets in scan mode");
    check_counters_idle("resets in scan mode");
    scan_mode = 1'b0;
  endtask

  // ==========================================================================
  // Test: resets of the configuration domain, alone and with the core
  // ==========================================================================

  // A write that the reset dropped was restarted at the release and must
  // land. One that completed before the reset was undone by it.
  task automatic after_cfg_reset_write(logic [4:0] value, bit dropped, int k, int span, string where);
    if (!dropped && k + 2 < span)
      fail($sformatf("%s: the access was not dropped", where));
    if (dropped)
      reg_expect(REG_CTRL, {27'd0, value}, "CTRL after the restarted write");
    else begin
      reg_expect(REG_CTRL, 32'h1E, "CTRL after a reset that followed the write");
      settle_config();
    end
  endtask

  task automatic test_reset_cfg();
    int         core_span;
    int         cfg_span;
    int         snap_core;
    int         snap_cfg;
    int         cfg_least;
    logic [4:0] value;
    int         dropped_before;

    measure_access(REG_SNAP, snap_core, snap_cfg, cfg_least);
    measure_access(REG_CTRL, core_span, cfg_span, cfg_least);
    $display("RESET CTRL write %0d to %0d cfg cycles, SNAP write up to %0d cfg cycles", cfg_least, cfg_span, snap_cfg);

    // configuration reset in each cycle of a CTRL transfer, traffic continuing
    for (int k = 0; k <= cfg_span + 2; k++) begin
      sink_mode = SINK_RANDOM;
      sink_pct  = 40;
      background_traffic(6, 1);
      core_cycles(rnd_range(20, 100));
      value = 5'(rnd32());
      value[CTRL_BD10] = ~ctrl_model[CTRL_BD10];
      dropped_before = accesses_dropped;
      fork
        ctrl_write(value);
        begin
          @(posedge reg_req);
          repeat (k) @(posedge cfg_clk);
          cfg_reset_pulse(4);
        end
      join
      after_cfg_reset_write(value, accesses_dropped != dropped_before, k, cfg_least,
                            $sformatf("configuration reset %0d cycles into a CTRL write", k));
      check_resume(2, $sformatf("configuration reset %0d cycles into a CTRL write", k));
    end

    // configuration reset in each cycle of a SNAP transfer
    for (int k = 0; k <= snap_cfg + 2; k++) begin
      sink_mode = SINK_RANDOM;
      background_traffic(4, 3);
      core_cycles(rnd_range(20, 60));
      fork
        reg_write(REG_SNAP, 32'h1);
        begin
          @(posedge reg_req);
          repeat (k) @(posedge cfg_clk);
          cfg_reset_pulse(4);
        end
      join
      settle_config();
      wait_drained();
      check_counters_idle($sformatf("configuration reset %0d cycles into a SNAP write", k));
    end

    // configuration reset alone, no access, traffic continuing
    for (int i = 0; i < 4; i++) begin
      ctrl_write((i % 2) ? 5'h01 : 5'h1F);
      background_traffic(10, 5);
      core_cycles(rnd_range(50, 200));
      cfg_reset_pulse(4);
      first_cycle_access(0, 0);
      reg_expect(REG_CTRL, 32'h1E, "CTRL after configuration reset");
      settle_config();
      check_resume(6, "configuration reset alone");
    end

    // both resets in each cycle of a CTRL transfer
    for (int k = 0; k <= cfg_span + 2; k++) begin
      sink_mode = SINK_RANDOM;
      background_traffic(5, 7);
      core_cycles(rnd_range(20, 80));
      value = 5'(rnd32());
      value[CTRL_BD10] = ~ctrl_model[CTRL_BD10];
      dropped_before = accesses_dropped;
      fork
        ctrl_write(value);
        begin
          @(posedge reg_req);
          repeat (k) @(posedge cfg_clk);
          both_reset_pulse();
        end
      join
      after_cfg_reset_write(value, accesses_dropped != dropped_before, k, cfg_least,
                            $sformatf("both resets %0d cycles into a CTRL write", k));
      check_resume(8, $sformatf("both resets %0d cycles into a CTRL write", k));
    end

    // both resets with res_ready held low, and an access at the release
    for (int i = 0; i < 3; i++) begin
      sink_mode = SINK_HOLD_LOW;
      background_traffic(8, 9);
      core_cycles(rnd_range(100, 300));
      both_reset_pulse();
      first_cycle_access(0, 0);
      reg_expect(REG_CTRL, 32'h1E, "CTRL after both resets");
      settle_config();
      check_resume(10, "both resets under backpressure");
    end
    check_counters_idle("configuration resets");

    // SNAP write dropped by a configuration reset and not restarted
    // The sweep above restarts the dropped write, whose snapshot would hide
    // one that the reset left pending. Without the restart the snapshot
    // registers must read 0 after the reset. This part comes last so that
    // the parts above draw the stimulus they drew before it was added.
    for (int k = 0; k <= 2; k++) begin
      sink_mode = SINK_READY;
      background_traffic(4, 3);
      wait_drained();
      master_retry = 0;
      fork
        reg_write(REG_SNAP, 32'h1);
        begin
          @(posedge reg_req);
          repeat (k) @(posedge cfg_clk);
          cfg_reset_pulse(4);
        end
      join
      master_retry = 1;
      settle_config();
      cfg_cycles(20);
      for (int a = REG_TU_COUNT; a <= REG_ERRORS; a++)
        reg_expect(6'(a), 32'h0, $sformatf("snapshot after a SNAP write dropped %0d cycles in", k));
    end
  endtask

  // ==========================================================================
  // Test: random traffic
  // ==========================================================================

  task automatic test_random();
    int action;
    int pause_pct;
    logic [4:0] value;
    itx_tu tu;
    for (int round = 0; round < 40; round++) begin
      sink_mode   = rnd(4) == 0 ? SINK_WAIT : (rnd(3) == 0 ? SINK_READY : SINK_RANDOM);
      sink_pct    = rnd_range(10, 95);
      src_gap_pct = rnd(3) == 0 ? rnd(40) : 0;
      pause_pct   = rnd(2) == 0 ? rnd_range(5, 60) : 0;
      for (int i = 0; i < rnd_range(4, 14); i++) begin
        tu = (rnd(5) == 0) ? sec4_tu(1) : random_tu(1, (rnd(8) == 0) ? 6 : 4);
        if (pause_pct != 0 && rnd(4) != 0)
          void'(paused(tu, pause_pct, rnd_range(1, 6)));
        push(tu);
      end
      action = rnd(12);
      cfg_cycles(rnd(40));
      if (action < 4) begin
        value = 5'(rnd32());
        ctrl_write(value);
      end else if (action == 4) begin
        core_reset_pulse(4);
      end else if (action == 5) begin
        cfg_reset_pulse(4);
        settle_config();
      end else if (action == 6) begin
        both_reset_pulse();
        settle_config();
      end else if (action == 7) begin
        check_snapshot_bounds("random snapshot");
      end
      if (rnd(3) == 0)
        wait_drained();
    end
    src_gap_pct = 0;
    sink_mode   = SINK_RANDOM;
    check_pause_rows("random", 16);
    check_counters_idle("random");
  endtask

  // ==========================================================================
  // Test: vector files
  // ==========================================================================

  localparam int VECTOR_DEPTH = 1 << 18;
  logic [127:0] vectors [VECTOR_DEPTH];

  task automatic run_vector_file(string name);
    int          handle;
    int          line;
    int          tus;
    int          model_errors;
    itx_tu       tu;
    logic [4:0]  ctrl;
    logic [7:0]  kind;
    logic [63:0] model [$];
    int          row;
    int          column;
    bit          ended;

    handle = $fopen(name, "r");
    if (handle == 0) begin
      fail($sformatf("vector file %s is missing", name));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < VECTOR_DEPTH; i++)
      vectors[i] = '0;
    $readmemh(name, vectors);

    line         = 0;
    tus          = 0;
    model_errors = 0;
    ended        = 0;
    tu           = null;
    while (line < VECTOR_DEPTH) begin
      kind = vectors[line][127:120];
      if (kind == 8'h01 || kind == 8'hFF) begin
        if (tu != null) begin
          // model against the file
          itx_model::residual_beats(tu.coef, tu.desc, ctrl, model);
          if (tu.fixed.size() != res_beat_count(tu.desc)) begin
            model_errors++;
            fail($sformatf("%s TU %0d: %0d residual beats, descriptor gives %0d", name, tus,
                           tu.fixed.size(), res_beat_count(tu.desc)));
          end else
            for (int b = 0; b < tu.fixed.size(); b++)
              if (model[b] !== tu.fixed[b]) begin
                model_errors++;
                if (model_errors <= 5)
                  fail($sformatf("%s TU %0d beat %0d: reference model gives 0x%016h, file 0x%016h",
                                 name, tus, b, model[b], tu.fixed[b]));
                break;
              end
          if (tu.beats.size() != coef_beat_count(tu.desc))
            fail($sformatf("%s TU %0d: %0d coefficient beats, descriptor gives %0d", name, tus,
                           tu.beats.size(), coef_beat_count(tu.desc)));
          if (ctrl != ctrl_model) begin
            wait_offered();
            ctrl_write(ctrl);
          end
          push(tu);
          tus++;
          while (drv_q.size() > 32)
            @(posedge core_clk);
        end
        tu = null;
        if (kind == 8'hFF) begin
          ended = 1;
          break;
        end
        tu        = new();
        tu.tag    = 20;
        tu.origin = $sformatf("%s entry %0d", name, line);
        ctrl      = vectors[line][4:0];
        tu.desc   = vectors[line][21:5];
        tu.clear();
      end else if (kind == 8'h02 && tu != null) begin
        coef_position(tu.desc, tu.beats.size(), row, column);
        for (int i = 0; i < 4; i++)
          tu.coef[row][column + i] = int'($signed(vectors[line][16 * i +: 16]));
        tu.beats.push_back(vectors[line][64:0]);
      end else if (kind == 8'h03 && tu != null) begin
        if (vectors[line][64] !== (tu.fixed.size() == res_beat_count(tu.desc) - 1))
          fail($sformatf("%s entry %0d: res_last flag disagrees with the descriptor", name, line));
        tu.fixed.push_back(vectors[line][63:0]);
      end else begin
        fail($sformatf("%s entry %0d: unexpected line kind 0x%02h", name, line, kind));
        break;
      end
      line++;
    end
    if (!ended)
      fail($sformatf("%s: no end line", name));
    if (tus == 0)
      fail($sformatf("%s: no TU", name));
    wait_drained();
    $display("VECTORS %s: %0d TUs, %0d model mismatches", name, tus, model_errors);
  endtask

  task automatic test_vectors();
    string files [6] = '{"sizes.hex", "extremes.hex", "sec4x4.hex", "yuv.hex", "tu64.hex", "errors.hex"};
    sink_mode = SINK_RANDOM;
    sink_pct  = 85;
    foreach (files[f]) begin
      run_vector_file({"tests/cases/", files[f]});
      check_counters_idle(files[f]);
    end
  endtask

  // ==========================================================================
  // Test: 4x4 intra luma kernel
  // ==========================================================================

  localparam int INTRA4_TAG = 60;

  // three low coefficients, with the residuals given in full
  function automatic itx_tu intra4_example(logic [16:0] desc);
    itx_tu tu;
    tu = new();
    tu.tag    = INTRA4_TAG;
    tu.desc   = desc;
    tu.origin = "4x4 intra kernel example";
    tu.clear();
    tu.coef[0][0] = 1000;
    tu.coef[0][1] = -200;
    tu.coef[1][0] = 300;
    for (int b = 0; b < 4; b++)
      tu.beats.push_back({b == 3, itx_model::coef_beat(tu.coef, desc, b)});
    tu.fixed = '{64'h000a_0008_0005_0003, 64'h000e_000b_0007_0003,
                 64'h000d_000a_0006_0002, 64'h000b_0008_0004_0001};
    return tu;
  endfunction

  task automatic test_intra4();
    logic [4:0]  settings [8] = '{5'h1E, 5'h1F, 5'h02, 5'h03, 5'h1C, 5'h1D, 5'h00, 5'h01};
    int          styles [4] = '{STYLE_DENSE, STYLE_SPARSE, STYLE_EXTREME, STYLE_SMALL};
    logic [10:0] flags;
    int          own;

    sink_mode = SINK_READY;
    push(intra4_example(17'h10252));
    push(intra4_example(17'h10052));
    wait_drained();

    // every combination of the secondary, explicit and position flags
    own = 0;
    foreach (settings[s]) begin
      ctrl_write(settings[s]);
      sink_mode = (s % 2) ? SINK_RANDOM : SINK_READY;
      sink_pct  = 70;
      for (int combo = 0; combo < 16; combo++) begin
        flags = flags_of(1, 0, combo[0], combo[1], combo[2], rnd(2), rnd(2), combo[3], rnd(4), rnd(2));
        push(new_tu(make_desc(2, 2, flags), styles[(combo + s) % 4], INTRA4_TAG));
        own += settings[s][CTRL_SEC_EN];
      end

      // chroma and inter 4x4 TUs, and the smallest intra TUs with the
      // secondary transform
      push(new_tu(make_desc(2, 2, flags_of(1, 1, 1, 1, rnd(2), rnd(2), rnd(2), 0, 0, rnd(2))),
                  STYLE_DENSE, INTRA4_TAG));
      push(new_tu(make_desc(2, 2, flags_of(0, 0, 1, 1, 0, 0, 0, rnd(2), rnd(4), rnd(2))),
                  STYLE_DENSE, INTRA4_TAG));
      push(new_tu(make_desc(2, 3, flags_of(1, 0, 1, rnd(2), 0, 0, 0, 0, 0, rnd(2))), STYLE_DENSE, INTRA4_TAG));
      push(new_tu(make_desc(3, 2, flags_of(1, 0, rnd(2), 1, 0, 0, 0, 0, 0, rnd(2))), STYLE_DENSE, INTRA4_TAG));
      wait_drained();
    end
    $display("INTRA4 %0d TUs with the 4x4 intra kernel, %0d in all", own + 2, done_cycle.size());
    ctrl_write(CTRL_RESET);
    check_counters_idle("intra4");
  endtask

  // ==========================================================================
  // Test: residuals withheld behind a paused TU
  // ==========================================================================

  localparam int WITHHELD_TAG = 70;

  // Column and row engine cycles of a TU at 24 lanes, as the block
  // specification counts them for its rate table
  function automatic int engine_cycles(logic [16:0] desc);
    int width;
    int height;
    int lanes;
    width  = 1 << log2_width(desc);
    height = 1 << log2_height(desc);
    lanes  = (width == 4) ? 8 : ((width == 8) ? 16 : 24);
    return (coded_width(desc) / 4) * ((height + 5) / 6) * coded_height(desc) +
           ((width * height + lanes - 1) / lanes) * coded_width(desc);
  endfunction

  // The TUs of ahead are sent back to back, then the first beats of held,
  // whose source then pauses for the given cycles. Every TU ahead must leave
  // during the pause. The last one must leave within 2,000 cycles of its
  // last coefficient beat, or within the engine cycles of all TUs ahead
  // plus 500 where that is longer.
  task automatic withheld_round(string where, logic [16:0] ahead [$], logic [16:0] held_desc,
                                int first_beats, int pause);
    itx_tu  held;
    int     base;
    int     found;
    longint resumed;
    longint bound;
    longint took;
    int     work;

    sink_mode = SINK_READY;
    wait_drained();
    base = done_tag.size();
    work = 500;
    foreach (ahead[i]) begin
      push(new_tu(ahead[i], random_style(), WITHHELD_TAG + i));
      work += engine_cycles(ahead[i]);
    end
    held = paused(new_tu(held_desc, random_style(), WITHHELD_TAG + ahead.size()), 0, 1);
    held.pause[first_beats] = pause;
    push(held);

    // the pause starts once the first beats are taken
    do
      @(negedge core_clk);
    while (!(drv_cur == held && drv_beat == first_beats));
    do
      @(negedge core_clk);
    while (!(drv_cur == held && coef_valid === 1'b1));
    resumed = core_cycle;
    wait_drained();

    bound = (work > 2000) ? work : 2000;
    found = 0;
    for (int i = base; i < done_tag.size(); i++) begin
      if (done_tag[i] < WITHHELD_TAG || done_tag[i] >= WITHHELD_TAG + ahead.size())
        continue;
      found++;
      if (done_cycle[i] >= resumed)
        fail($sformatf("withheld %s: TU %0d of %0d left at cycle %0d, after the paused TU resumed at %0d",
                       where, done_tag[i] - WITHHELD_TAG + 1, ahead.size(), done_cycle[i], resumed));
      if (done_tag[i] == WITHHELD_TAG + ahead.size() - 1) begin
        took = done_cycle[i] - done_last_in[i];
        $display("WITHHELD %s: last TU ahead left %0d cycles after its last coefficient beat (bound %0d), the paused TU resumed %0d cycles after it",
                 where, took, bound, resumed - done_last_in[i]);
        if (took > bound)
          fail($sformatf("withheld %s: the TU ahead of the paused one left %0d cycles after its last coefficient beat, above %0d",
                         where, took, bound));
      end
    end
    if (found != ahead.size())
      fail($sformatf("withheld %s: %0d of the %0d TUs ahead completed", where, found, ahead.size()));
  endtask

  task automatic test_withheld();
    logic [16:0] ahead [$];
    logic [16:0] held;
    int          beats;
    int          kinds [6] = '{0, 6, 7, 8, 9, 10};

    ahead = '{make_desc(4, 4, variant_flags(0)), make_desc(5, 2, variant_flags(0))};
    withheld_round("16x16, 32x4, 20 beats of 16x64", ahead, make_desc(4, 6, variant_flags(0)), 20, 20000);
    ahead = '{make_desc(4, 4, variant_flags(0)), make_desc(3, 2, variant_flags(0))};
    withheld_round("16x16, 8x4, 13 beats of 16x16", ahead, make_desc(4, 4, variant_flags(0)), 13, 20000);
    ahead = '{make_desc(6, 6, variant_flags(0)), make_desc(3, 3, variant_flags(0))};
    withheld_round("64x64, 8x8, 40 beats of 32x32", ahead, make_desc(5, 5, variant_flags(0)), 40, 20000);

    // Random sizes with the inter and chroma kernel cases, the pause at a
    // random beat of the third TU. Its 9,000 cycles exceed the engine cycles
    // of two 32x32 TUs.
    for (int round = 0; round < 20; round++) begin
      ahead = '{make_desc(rnd_range(2, 5), rnd_range(2, 5), variant_flags(kinds[rnd(6)])),
                make_desc(rnd_range(2, 5), rnd_range(2, 5), variant_flags(kinds[rnd(6)]))};
      held  = make_desc(rnd_range(2, 6), rnd_range(2, 6), variant_flags(kinds[rnd(6)]));
      beats = coef_beat_count(held);
      withheld_round($sformatf("random round %0d", round), ahead, held, rnd_range(1, beats - 1), 9000);
    end
    check_counters_idle("withheld");
  endtask

  // ==========================================================================
  // Test: 4:2:0 streams of every luma size
  // ==========================================================================

  localparam int RATE420_TAG = 200;
  localparam int SHARED_TAG  = 230;

  // DCT-II both ways, without secondary or other kernel flags
  function automatic logic [16:0] plain_desc(int log2w, int log2h, bit chroma);
    return make_desc(log2w, log2h, flags_of(0, chroma, 0, 0, 0, 0, 0, 0, 0, rnd(2)));
  endfunction

  // Groups of one luma TU and two chroma TUs of half its width and height,
  // back to back. Plain groups carry no kernel flags, the others random flags
  // that still select DCT-II for luma. The rate is taken from the end of the
  // first group to the end of the last.
  task automatic rate420_size(int log2w, int log2h, int groups, bit plain, int tag, output real per_sample);
    int     samples;
    int     count;
    longint ends [$];
    longint widest;
    real    per_group;
    longint limit;
    logic [16:0] desc;

    samples = 3 * (1 << (log2w + log2h)) / 2;
    for (int g = 0; g < groups; g++) begin
      desc = plain ? plain_desc(log2w, log2h, 0)
                   : make_desc(log2w, log2h, flags_of(0, 0, rnd(2), rnd(2), 0, 0, 0, 0, 0, rnd(2)));
      push(new_tu(desc, (g % 3 == 0) ? STYLE_DENSE : STYLE_SPARSE, tag));
      for (int c = 0; c < 2; c++) begin
        desc = plain ? plain_desc(log2w - 1, log2h - 1, 1)
                     : make_desc(log2w - 1, log2h - 1,
                                 flags_of(rnd(2), 1, rnd(2), rnd(2), rnd(2), rnd(2), rnd(2), rnd(2), rnd(4), rnd(2)));
        push(new_tu(desc, (c == 0) ? STYLE_DENSE : STYLE_SPARSE, tag));
      end
    end
    wait_drained();

    count = 0;
    foreach (done_tag[i])
      if (done_tag[i] == tag) begin
        count++;
        if (count % 3 == 0)
          ends.push_back(done_cycle[i]);
      end
    per_sample = -1.0;
    if (ends.size() != groups) begin
      fail($sformatf("rate420 %0dx%0d: %0d of %0d groups completed", 1 << log2w, 1 << log2h, ends.size(), groups));
      return;
    end
    widest = 0;
    for (int g = 1; g < groups; g++)
      if (ends[g] - ends[g - 1] > widest)
        widest = ends[g] - ends[g - 1];
    per_group  = real'(ends[groups - 1] - ends[0]) / (groups - 1);
    per_sample = per_group / samples;
    limit      = longint'($ceil(RATE_LIMIT * samples));
    $display("RATE 4:2:0 luma %0dx%0d, chroma %0dx%0d, CTRL 0x%02h: %0.1f cycles per group of %0d samples (limit %0d), %0.3f cycles per sample, widest group %0d of %0d",
             1 << log2w, 1 << log2h, 1 << (log2w - 1), 1 << (log2h - 1), ctrl_model, per_group, samples, limit,
             per_sample, widest, groups);
    if (per_group > limit)
      fail($sformatf("4:2:0 luma %0dx%0d: %0.1f cycles per group of %0d samples, above %0d (%0.3f cycles per sample)",
                     1 << log2w, 1 << log2h, per_group, samples, limit, per_sample));
  endtask

  // Luma TUs that fill a bank (log2_h = 6, log2_w from widths), each with its
  // chroma pair, under random backpressure and source pauses. Each luma TU
  // may be written into the bank whose row pass still reads the one before.
  // The stream is judged on its residuals and its drain alone. The beats of
  // the next luma TU taken as each luma TU leaves show how far they overlap.
  task automatic shared_stream(string name, int widths [$], int ready_pct, int tag);
    longint start;
    int     lumas;
    int     chromas;
    int     least;
    int     most;

    sink_mode   = SINK_RANDOM;
    sink_pct    = ready_pct;
    src_gap_pct = 10;
    start       = core_cycle;
    foreach (widths[g]) begin
      push(paused(new_tu(plain_desc(widths[g], 6, 0), random_style(), tag), 3, 200));
      for (int c = 0; c < 2; c++)
        push(paused(new_tu(plain_desc(widths[g] - 1, 5, 1), random_style(), tag + 1), 3, 200));
    end
    wait_drained();
    sink_mode   = SINK_READY;
    src_gap_pct = 0;

    lumas   = 0;
    chromas = 0;
    least   = -1;
    most    = -1;
    foreach (done_tag[i]) begin
      if (done_tag[i] == tag + 1)
        chromas++;
      if (done_tag[i] == tag) begin
        lumas++;
        if (lumas < widths.size()) begin
          if (least < 0 || done_behind[i] < least)
            least = done_behind[i];
          if (done_behind[i] > most)
            most = done_behind[i];
        end
      end
    end
    $display("SHARED 4:2:0 %s, res_ready %0d%%, CTRL 0x%02h: %0d luma and %0d chroma TUs in %0d cycles, next luma TU %0d to %0d beats in as each luma TU left",
             name, ready_pct, ctrl_model, lumas, chromas, core_cycle - start, least, most);
  endtask

  task automatic test_rate420();
    real rate;
    real worst;
    int  tag;

    sink_mode   = SINK_READY;
    src_gap_pct = 0;
    ctrl_write(CTRL_RESET);
    tag = RATE420_TAG;

    // 32x64 without kernel flags, then every other luma size
    rate420_size(5, 6, 12, 1, tag, rate);
    worst = 0.0;
    for (int lw = 3; lw <= 6; lw++)
      for (int lh = 3; lh <= 6; lh++)
        if (lw != 5 || lh != 6) begin
          tag++;
          rate420_size(lw, lh, 8, 0, tag, rate);
          worst = (rate > worst) ? rate : worst;
        end
    $display("RATE 4:2:0 worst of the 15 other luma sizes %0.3f cycles per sample", worst);

    // 32x64 at 10 bits
    ctrl_write(5'h1F);
    tag++;
    rate420_size(5, 6, 12, 1, tag, rate);

    // bank shared under backpressure
    for (int pass = 0; pass < 2; pass++) begin
      ctrl_write(pass ? 5'h1F : CTRL_RESET);
      shared_stream("32x64", '{5, 5, 5, 5, 5, 5}, pass ? 50 : 70, SHARED_TAG + 6 * pass);
      shared_stream("64x64", '{6, 6, 6, 6}, pass ? 50 : 70, SHARED_TAG + 6 * pass + 2);
      shared_stream("64x64 and 32x64", '{6, 5, 5, 6, 6, 5}, pass ? 50 : 70, SHARED_TAG + 6 * pass + 4);
    end
    ctrl_write(CTRL_RESET);
    bank_rules();
    bank_handover();
    check_counters_idle("rate420");
  endtask

  localparam int BANK_TAG = 250;

  // Small TUs beside TUs that fill a bank, back to back
  task automatic bank_rules();
    longint start;

    sink_mode   = SINK_READY;
    src_gap_pct = 0;

    // From the second round on, the second 64x64 TU asks for the bank of the
    // four 64x16 TUs while the row engine still reads them.
    start = core_cycle;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 4; i++)
        push(new_tu(plain_desc(6, 4, 0), random_style(), BANK_TAG));
      for (int i = 0; i < 2; i++)
        push(new_tu(plain_desc(6, 6, 0), random_style(), BANK_TAG));
    end
    wait_drained();
    $display("BANK four 64x16 TUs ahead of two 64x64 TUs, 3 rounds: %0d cycles", core_cycle - start);

    // The second 64x64 TU takes its bank, full, as the first one's row pass
    // ends, and the small TU comes while the row engine reads the 64x8 TU.
    start = core_cycle;
    for (int round = 0; round < 4; round++) begin
      push(new_tu(plain_desc(6, 6, 0), random_style(), BANK_TAG + 1));
      push(new_tu(plain_desc(6, 3, 0), random_style(), BANK_TAG + 1));
      push(new_tu(plain_desc(6, 6, 0), random_style(), BANK_TAG + 1));
      push(new_tu(plain_desc(3 - round % 2, 3 - round % 2, 0), random_style(), BANK_TAG + 1));
    end
    wait_drained();
    $display("BANK 64x64, 64x8, 64x64 and 8x8 or 4x4 TUs, 4 rounds: %0d cycles", core_cycle - start);
  endtask

  localparam int HANDOVER_TAG = 260;

  // one luma TU that fills a bank and its chroma pair, back to back
  task automatic handover_group(int log2w, int tag);
    push(new_tu(plain_desc(log2w, 6, 0), STYLE_DENSE, tag));
    for (int c = 0; c < 2; c++)
      push(new_tu(plain_desc(log2w - 1, 5, 1), random_style(), tag + 1));
  endtask

  // Two groups from an idle block, with coef_valid low between them. The
  // second group is offered delay cycles after the first group's luma TU has
  // lead residual beats left. offset is the cycle of the second group's first
  // beat less that of the first luma TU's last residual beat.
  task automatic handover_point(string name, int log2w, int lead, int delay, output int offset,
                                output bit complete);
    int prior_errors;
    int base;

    wait_drained();
    base         = done_tag.size();
    prior_errors = errors;
    offset       = 0;
    complete     = 0;
    handover_group(log2w, HANDOVER_TAG);
    do
      @(negedge core_clk);
    while (!(exp_q.size() != 0 && exp_q[0].tag == HANDOVER_TAG &&
             exp_q[0].beats_out >= exp_q[0].total_out - lead));
    repeat (delay) @(negedge core_clk);
    handover_group(log2w, HANDOVER_TAG + 2);
    wait_drained();

    if (done_tag.size() - base != 6 || done_tag[base] != HANDOVER_TAG || done_tag[base + 3] != HANDOVER_TAG + 2) begin
      fail($sformatf("handover %s: %0d of 6 TUs completed in order with the second group %0d cycles after the anchor",
                     name, done_tag.size() - base, delay));
      return;
    end
    offset   = int'(done_first_in[base + 3] - done_cycle[base]);
    complete = 1;
    if (errors != prior_errors)
      fail($sformatf("handover %s: residuals wrong with the next group's first beat taken %0d cycles from the last residual beat of the luma TU ahead",
                     name, offset));
  endtask

  // The second luma TU must be granted the bank in each cycle around the end
  // of the row pass over the first, so the offsets reached must run without
  // a gap from -30 to 5 at least. The point at delay 0 shows where the anchor
  // lies, and the sweep then starts 40 cycles ahead of the end, so that it
  // follows the block's timing.
  task automatic handover_sweep(int log2w);
    string name;
    int    offset;
    bit    complete;
    int    first;
    int    points;
    bit    reached [int];
    int    least;
    int    most;
    int    lead;

    lead = 16;
    name = $sformatf("luma %0dx64, chroma %0dx32, CTRL 0x%02h", 1 << log2w, 1 << (log2w - 1), ctrl_model);
    sink_mode   = SINK_READY;
    src_gap_pct = 0;
    handover_point(name, log2w, lead, 0, offset, complete);
    points = 1;
    if (!complete)
      return;
    reached[offset] = 1;
    most = offset;
    first = (offset < -40) ? -40 - offset : 1;
    for (int delay = first; delay < first + 100 && offset < 12; delay++) begin
      handover_point(name, log2w, lead, delay, offset, complete);
      points++;
      if (!complete)
        return;
      reached[offset] = 1;
      most = (offset > most) ? offset : most;
    end

    // Gap-free run below the highest offset. The highest is kept apart
    // because one simulator orders negative keys after positive ones.
    least = most;
    while (reached.exists(least - 1))
      least--;
    $display("HANDOVER 4:2:0 %s: next group's first beat taken at every offset from %0d to %0d cycles of the luma TU's last residual beat, %0d points",
             name, least, most, points);
    if (least > -30 || most < 5)
      fail($sformatf("handover %s: the sweep reached every offset from %0d to %0d cycles only, short of -30 to 5",
                     name, least, most));
  endtask

  // luma TU granted its bank as the row pass there ends
  task automatic bank_handover();
    for (int pass = 0; pass < 2; pass++) begin
      ctrl_write(pass ? 5'h1F : CTRL_RESET);
      handover_sweep(5);
      handover_sweep(6);
    end
    ctrl_write(CTRL_RESET);
  endtask

  // ==========================================================================
  // Test: counters with a beat taken as the output stalls
  // ==========================================================================

  localparam int STALL_TAG = 90;

  // beats first to first + count - 1 of a TU, for the source to send apart
  function automatic itx_tu tu_part(itx_tu whole, int first, int count);
    itx_tu part;
    part = new();
    part.tag    = whole.tag;
    part.desc   = whole.desc;
    part.origin = whole.origin;
    part.clear();
    for (int b = first; b < first + count; b++)
      part.beats.push_back(whole.beats[b]);
    return part;
  endfunction

  // The first beat of carrier is taken in a cycle N in which the last
  // residual beat of ahead waits with res_ready low, so stall_q is set from
  // N + 1. head, if given, is sent right behind ahead. The sink takes the
  // residuals of ahead until its last two beats wait, stalls, and takes one
  // beat once carrier is offered, so that coef_ready is high in cycle N
  // alone. res_ready is set at the falling edges, once the handshake state
  // of the cycle is known, and the sink holds it low from N on.
  task automatic stall_accept(itx_tu ahead, itx_tu head, itx_tu carrier, string where, output longint cycle);
    sink_mode = SINK_READY;
    push(ahead);
    if (head != null)
      push(head);
    forever begin
      @(negedge core_clk);
      if (res_valid === 1'b1 && exp_q.size() != 0 && exp_q[0].tag == ahead.tag &&
          exp_q[0].beats_out == exp_q[0].total_out - 2)
        break;
    end
    sink_mode = SINK_HOLD_LOW;
    res_ready = 1'b0;
    push(carrier);
    do
      @(negedge core_clk);
    while (!(drv_cur == carrier && coef_valid === 1'b1));
    repeat (3) @(negedge core_clk);
    res_ready = 1'b1;
    @(negedge core_clk);
    cycle = core_cycle;
    if (!(res_valid === 1'b1 && res_last === 1'b1 && res_ready === 1'b0 && coef_valid === 1'b1 &&
          coef_ready === 1'b1 && drv_cur == carrier && drv_beat == 0 && exp_q.size() != 0 &&
          exp_q[0].tag == ahead.tag))
      fail($sformatf("%s: the beat was not taken with the last residual beat ahead waiting (res_valid %b res_last %b res_ready %b coef_valid %b coef_ready %b)",
                     where, res_valid, res_last, res_ready, coef_valid, coef_ready));
  endtask

  // cycles with a TU in the block, from the second cycle after its first
  // beat is taken to the cycle that takes its last residual beat, over the
  // TUs completed from index first
  function automatic longint busy_span(int first);
    longint total;
    longint reach;
    longint from;
    total = 0;
    reach = -1;
    for (int i = first; i < done_cycle.size(); i++) begin
      from = done_first_in[i] + 2;
      if (from > reach)
        total += done_cycle[i] - from + 1;
      else if (done_cycle[i] > reach)
        total += done_cycle[i] - reach;
      if (done_cycle[i] > reach)
        reach = done_cycle[i];
    end
    return total;
  endfunction

  // With the output held for 200 cycles after N, a snapshot must hold every
  // beat, TU and error taken up to N. Once the block is empty again,
  // BUSY_CYCLES must have counted exactly the cycles of the TUs' spans.
  task automatic stall_counts_case(string where, itx_tu ahead, itx_tu head, itx_tu carrier);
    logic [31:0] opening [4:9];
    logic [31:0] held    [4:9];
    logic [31:0] closing [4:9];
    longint      cycle;
    int          first;
    longint      span;

    wait_drained();
    read_counters(opening);
    first = done_cycle.size();
    stall_accept(ahead, head, carrier, where, cycle);
    repeat (200) @(posedge core_clk);
    read_counters(held);
    $display("STALL %s: beat taken in cycle %0d, snapshot 200 cycles on: TU %0d in %0d out %0d errors 0x%08h",
             where, cycle, held[REG_TU_COUNT], held[REG_BEATS_IN], held[REG_BEATS_OUT], held[REG_ERRORS]);
    if (held[REG_TU_COUNT] !== 32'(model_tu_first))
      fail($sformatf("%s: TU_COUNT %0d in the stall, %0d TUs had their first beat taken", where,
                     held[REG_TU_COUNT], model_tu_first));
    if (held[REG_BEATS_IN] !== 32'(model_beats_in))
      fail($sformatf("%s: BEATS_IN %0d in the stall, %0d beats were taken", where, held[REG_BEATS_IN],
                     model_beats_in));
    if (held[REG_BEATS_OUT] !== 32'(model_beats_out))
      fail($sformatf("%s: BEATS_OUT %0d in the stall, %0d residual beats were taken", where,
                     held[REG_BEATS_OUT], model_beats_out));
    if (held[REG_ERRORS] !== {16'(model_length), 16'(model_parity)})
      fail($sformatf("%s: ERRORS 0x%08h in the stall, expected %0d length and %0d parity errors", where,
                     held[REG_ERRORS], model_length, model_parity));

    sink_mode = SINK_READY;
    wait_drained();
    read_counters(closing);
    span = busy_span(first);
    if (longint'(closing[REG_BUSY] - opening[REG_BUSY]) != span)
      fail($sformatf("%s: BUSY_CYCLES grew by %0d, the TUs were in the block for %0d cycles", where,
                     closing[REG_BUSY] - opening[REG_BUSY], span));
    check_counters_idle(where);
  endtask

  task automatic test_stall_counts();
    itx_tu whole;

    // first beat of a TU, the last residual beat of the only TU waiting
    stall_counts_case("first beat", new_tu(make_desc(2, 2, variant_flags(0)), STYLE_DENSE, STALL_TAG), null,
                      new_tu(make_desc(3, 3, variant_flags(0)), STYLE_DENSE, STALL_TAG + 1));

    // last beat of a TU with a length error and a parity error
    whole = new_tu(make_desc(2, 2, variant_flags(0)), STYLE_SPARSE, STALL_TAG + 1, 0, LAST_MISSING);
    stall_counts_case("last beat with both errors",
                      new_tu(make_desc(2, 2, variant_flags(0)), STYLE_DENSE, STALL_TAG),
                      tu_part(whole, 0, 3), tu_part(whole, 3, 1));

    // last beat of a TU with a parity error alone
    whole = new_tu(make_desc(3, 2, variant_flags(0)), STYLE_DENSE, STALL_TAG + 1, 0);
    stall_counts_case("last beat with a parity error",
                      new_tu(make_desc(2, 2, variant_flags(0)), STYLE_DENSE, STALL_TAG),
                      tu_part(whole, 0, 7), tu_part(whole, 7, 1));

    // a beat inside a TU
    whole = new_tu(make_desc(3, 3, variant_flags(6)), STYLE_DENSE, STALL_TAG + 1);
    stall_counts_case("inner beat", new_tu(make_desc(2, 2, variant_flags(0)), STYLE_DENSE, STALL_TAG),
                      tu_part(whole, 0, 7), tu_part(whole, 7, 9));
  endtask

  // ==========================================================================
  // Test: admission of a 4x4 intra TU across a CTRL write
  // ==========================================================================

  localparam int ADMIT_TAG = 95;

  bit          admit_watch = 0;
  logic [63:0] admit_beats [$];
  realtime     admit_core_rise = 0.0;

  always @(posedge core_clk) begin
    admit_core_rise = $realtime;
    if (admit_watch && res_valid === 1'b1 && res_ready === 1'b1)
      admit_beats.push_back(res_data);
  end

  // An 8x16 inter TU and a 4x4 intra luma TU with sec_v right behind it are
  // pushed at the falling edge of the shift-th core_clk cycle after a
  // reference cfg_clk edge, with CTRL at 0x1C. With write set, CTRL = 0x1E
  // is requested 0.5 ns after the delay-th cfg_clk edge from the reference,
  // so its transfer meets the 4x4 TU's first beat as shift sweeps. The
  // reference is the first cfg_clk edge whose next core_clk edge follows it
  // by low to high ns, which fixes the cycle in which the transfer arrives.
  // judged is 0x1C when the 4x4 TU's residuals are those of 0x1C, else
  // 0x1E, so that the latency is judged apart from the output checker.
  task automatic admission_point(int shift, int delay, bit write, real low, real high, output int judged,
                                 output longint latency, output longint offset, output bit in_flight);
    itx_tu       front;
    itx_tu       probe;
    logic [63:0] old_beats [$];
    logic [63:0] new_beats [$];
    logic [63:0] seen [$];
    longint      pushed;
    int          base;
    real         lead;

    sink_mode = SINK_READY;
    wait_drained();
    if (ctrl_model != 5'h1C)
      ctrl_write(5'h1C);
    settle_config();
    front = new_tu(17'h0d123, STYLE_DENSE, ADMIT_TAG);
    do begin
      probe = new_tu(17'h00252, STYLE_DENSE, ADMIT_TAG + 1);
      itx_model::residual_beats(probe.coef, probe.desc, 5'h1C, old_beats);
      itx_model::residual_beats(probe.coef, probe.desc, 5'h1E, new_beats);
    end while (old_beats == new_beats);
    base = done_tag.size();
    admit_beats.delete();
    admit_watch = 1;

    do begin
      @(posedge cfg_clk);
      #(0.01);
      lead = admit_core_rise + core_period - $realtime + 0.01;
    end while (lead < low || lead >= high);
    fork
      begin
        repeat (shift) @(posedge core_clk);
        @(negedge core_clk);
        pushed = core_cycle;
        push(front);
        push(probe);
      end
      if (write) begin
        repeat (delay) @(posedge cfg_clk);
        #(0.49);
        master_immediate = !master_busy;
        ctrl_write(5'h1E);
      end
    join
    wait_drained();
    admit_watch = 0;

    judged    = -1;
    latency   = -1;
    offset    = -1;
    in_flight = 0;
    for (int i = base; i < done_tag.size(); i++)
      if (done_tag[i] == ADMIT_TAG + 1) begin
        latency   = done_latency[i];
        offset    = done_first_in[i] - pushed;
        in_flight = write && access_req_core_cycle <= done_first_in[i] && done_first_in[i] <= access_ack_core_cycle;
      end
    if (admit_beats.size() == res_beat_count(front.desc) + 4) begin
      for (int b = res_beat_count(front.desc); b < admit_beats.size(); b++)
        seen.push_back(admit_beats[b]);
      judged = (seen == old_beats) ? 5'h1C : 5'h1E;
    end
  endtask

  // The write's start is swept over a window of core cycles around the 4x4
  // TU's first beat, in steps of one core cycle, and again for each part of
  // the core cycle in which the reference cfg_clk edge can lie. A TU judged
  // with SEC_EN set must keep the latency bound of 32 cycles.
  task automatic admission_sweep(real period);
    real    usual;
    int     judged;
    longint latency;
    longint offset;
    bit     in_flight;
    int     core_span;
    int     cfg_span;
    int     cfg_least;
    int     accept;
    int     parts;
    int     delay;
    int     first;
    int     last;
    int     counts [2];
    int     flights;
    int     late;
    longint worst [2];

    usual       = core_period;
    core_period = period;
    core_cycles(4);

    // where the 4x4 TU's first beat is taken, and how long a CTRL write takes
    admission_point(1, 0, 0, 0.0, period + 1.0, judged, latency, offset, in_flight);
    accept = int'(offset);
    measure_access(REG_CTRL, core_span, cfg_span, cfg_least);
    parts = (period > cfg_period) ? int'($ceil(period / cfg_period)) : 4;
    delay = int'($ceil((accept + 8) * period / cfg_period));
    first = int'($floor(delay * cfg_period / period)) - accept - 6;
    last  = first + core_span + 12;
    if (first < 1)
      first = 1;

    counts  = '{0, 0};
    worst   = '{-1, -1};
    flights = 0;
    late    = 0;
    for (int part = 0; part < parts; part++)
      for (int shift = first; shift <= last; shift++) begin
        admission_point(shift, delay, 1, part * period / parts, (part + 1) * period / parts, judged, latency,
                        offset, in_flight);
        flights += in_flight;
        if (judged == 5'h1C || judged == 5'h1E) begin
          counts[judged == 5'h1E]++;
          if (latency > worst[judged == 5'h1E])
            worst[judged == 5'h1E] = latency;
        end
        late += (judged == 5'h1E && latency > 32);
        if (judged == 5'h1E && latency > 32)
          fail($sformatf("admission at core_clk %0.3f ns: 4x4 TU judged with SEC_EN set (TU %0d core cycles after the reference, part %0d of %0d, first beat %0s the write) has latency %0d, above 32",
                         period, shift, part, parts, in_flight ? "taken during" : "taken outside", latency));
      end
    $display("ADMISSION core_clk %0.3f ns: first beat %0d cycles after the push, CTRL write %0d core cycles, %0d points: %0d judged with 0x1C (latency up to %0d), %0d with 0x1E (latency up to %0d, %0d above 32), %0d with the write in flight",
             period, accept, core_span, parts * (last - first + 1), counts[0], worst[0], counts[1], worst[1],
             late, flights);
    if (counts[0] == 0 || counts[1] == 0)
      fail($sformatf("admission at core_clk %0.3f ns: the sweep did not cross the configuration change", period));
    core_period = usual;
    core_cycles(4);
  endtask

  task automatic test_admission();
    admission_sweep(core_period);
    admission_sweep(20.0);
    ctrl_write(CTRL_RESET);
    settle_config();
    check_counters_idle("admission");
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  bit reported = 0;

  task automatic report();
    if (reported)
      return;
    reported = 1;
    if (exp_q.size() != 0 || drv_q.size() != 0 || drv_cur != null)
      fail($sformatf("%0d TUs still expected and %0d not offered at the end", exp_q.size(),
                     drv_q.size() + (drv_cur != null)));
    $display("SUMMARY test %s: %0d TUs checked (%0d with one configuration, %0d with either), %0d core resets, %0d configuration resets, %0d errors",
             test_name, done_cycle.size(), single_config_tus, either_config_tus, core_reset_count, cfg_reset_count, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : main
    longint limit_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    itx_gen::state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    void'(rnd32());
    if (check_kernels() != 0)
      fail("reference model kernel tables disagree with the closed forms");

    case (test_name)
      "workload":   limit_us = 100;
      "sizes":      limit_us = 2500;
      "vectors":    limit_us = 3000;
      "withheld":   limit_us = 1000;
      "yuv":        limit_us = 6000;
      "rate420":    limit_us = 6000;
      "admission":  limit_us = 1500;
      "config":     limit_us = 2000;
      default:      limit_us = 400;
    endcase
    watchdog_ns = limit_us * 1000;

    // Sign-off takes twelve runs at most, so tu4, sizes, stall, config and
    // yuv also carry the runs named after them here.
    power_on_reset();
    case (test_name)
      "workload":     test_workload();
      "tu4":          begin test_tu4(); test_intra4(); end
      "sizes":        begin test_sizes(); test_withheld(); end
      "latency":      test_latency();
      "stall":        begin test_stall(); test_stall_counts(); end
      "reset_core":   test_reset_core();
      "reset_cfg":    test_reset_cfg();
      "config":       begin test_config(); test_admission(); end
      "yuv":          begin test_yuv(); test_rate420(); end
      "regs":         test_regs();
      "random":       test_random();
      "intra4":       test_intra4();
      "withheld":     test_withheld();
      "rate420":      test_rate420();
      "stall_counts": test_stall_counts();
      "admission":    test_admission();
      "vectors":      test_vectors();
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_drained();
    report();
  end
endmodule
