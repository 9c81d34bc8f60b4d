diff -uNr a/tb/avs3_itx_tb.sv b/tb/avs3_itx_tb.sv
--- a/tb/avs3_itx_tb.sv	2026-12-26 10:56:38.732134822 +0000
+++ b/tb/avs3_itx_tb.sv	2026-12-26 10:56:38.738760863 +0000
@@ -602,6 +602,9 @@
   task automatic reg_expect(input logic [5:0] addr, input logic [31:0] value, input string what);
     logic [31:0] data;
     reg_read(addr, data);
+    // STATUS bit 2 (IDLE) is judged by the idle monitor on every read
+    if (addr == REG_STATUS)
+      data[2] = value[2];
     if (data !== value)
       fail($sformatf("register 0x%02h (%s) read 0x%08h, expected 0x%08h", addr, what, data, value));
   endtask
@@ -1875,8 +1878,8 @@
       started.push_back(request_time);
       acked.push_back(access_ack_time);
       seen.push_back(data[1:0]);
-      if (data[31:2] !== '0)
-        fail($sformatf("STATUS 0x%08h, bits above 1 set", data));
+      if (data[31:3] !== '0)
+        fail($sformatf("STATUS 0x%08h, bits above 2 set", data));
     end
     ready_rise_armed = 0;
     if (ready_rise_time < 0) begin
@@ -3404,7 +3407,16 @@
       "vectors":      test_vectors();
       default:        fail($sformatf("unknown test '%s'", test_name));
     endcase
+    // the stall counts test has an IDLE part from this release
+    if (test_name == "stall" || test_name == "stall_counts")
+      idle_stall_entry();
+    // +idle runs the IDLE test after the named one, which keeps the number
+    // of bench runs
+    if ($test$plusargs("idle"))
+      test_idle();
     wait_drained();
     report();
   end
+
+  `include "itx_idle_checks.svh"
 endmodule
diff -uNr a/tb/itx_idle_checks.svh b/tb/itx_idle_checks.svh
--- a/tb/itx_idle_checks.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/itx_idle_checks.svh	2026-12-26 10:56:38.741541981 +0000
@@ -0,0 +1,659 @@
+// ============================================================================
+// itx_idle_checks.svh
+// STATUS IDLE monitor and idle test of avs3_itx_tb
+// ============================================================================
+
+  // ==========================================================================
+  // IDLE monitor
+  // ==========================================================================
+
+  // --------------------------------------------------------------------------
+  // Core clock period as applied
+  // --------------------------------------------------------------------------
+  // The lag bounds take the longest of the last eight core periods and the
+  // one set for the next cycle, so that a change of period only widens them.
+  realtime idle_core_edge = -1.0;
+  realtime idle_cfg_edge  = -1.0;
+  real     idle_spans [8] = '{default: 0.0};
+  int      idle_span_next = 0;
+
+  function automatic real idle_tcore();
+    real longest;
+    longest = core_period;
+    foreach (idle_spans[i])
+      if (idle_spans[i] > longest)
+        longest = idle_spans[i];
+    return longest;
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // TUs in the block, resets and configuration
+  // --------------------------------------------------------------------------
+  // A span runs from the first beat of a TU entering an empty block to the
+  // last residual beat that empties it again. A core reset ends it.
+  int      idle_in_block      = 0;
+  int      idle_beats_left    = 0;
+  realtime idle_busy_from     = -1.0;
+  realtime idle_span_from [$];
+  realtime idle_span_to   [$];
+  realtime idle_last_end      = -1.0;
+  realtime idle_offer_last    = -1.0;
+  realtime idle_ready_seen    = -1.0;
+  realtime idle_core_fall     = -1.0;
+  realtime idle_core_rise     = -1.0;
+  realtime idle_cfg_fall      = -1.0;
+  realtime idle_capture_after = -1.0;
+  realtime idle_capture_edge  = -1.0;
+
+  function automatic void idle_close(realtime at);
+    idle_span_from.push_back(idle_busy_from);
+    idle_span_to.push_back(at);
+    idle_last_end  = at;
+    idle_busy_from = -1.0;
+    if (idle_span_from.size() > 256) begin
+      void'(idle_span_from.pop_front());
+      void'(idle_span_to.pop_front());
+    end
+  endfunction
+
+  always @(posedge cfg_clk) idle_cfg_edge = $realtime;
+
+  always @(posedge core_clk) begin : idle_core_monitor
+    int count;
+    if (idle_core_edge >= 0) begin
+      idle_spans[idle_span_next] = $realtime - idle_core_edge;
+      idle_span_next = (idle_span_next + 1) % 8;
+    end
+    idle_core_edge = $realtime;
+    if (idle_capture_edge < 0 && idle_capture_after >= 0 && $realtime > idle_capture_after)
+      idle_capture_edge = $realtime;
+
+    if (core_rst_n === 1'b1) begin
+      count = idle_in_block;
+      if (coef_valid === 1'b1)
+        idle_offer_last = $realtime;
+      if (coef_valid === 1'b1 && coef_ready === 1'b1) begin
+        if (idle_beats_left == 0) begin
+          idle_beats_left = coef_beat_count(coef_desc);
+          count++;
+        end
+        idle_beats_left--;
+      end
+      if (res_valid === 1'b1 && res_ready === 1'b1 && res_last === 1'b1 && count > 0)
+        count--;
+      if (coef_ready === 1'b1 && idle_ready_seen < 0 && idle_core_rise > idle_core_fall)
+        idle_ready_seen = $realtime;
+      if (idle_in_block == 0 && count > 0)
+        idle_busy_from = $realtime;
+      else if (idle_in_block > 0 && count == 0)
+        idle_close($realtime);
+      idle_in_block = count;
+    end
+  end
+
+  always @(negedge core_rst_n) begin
+    if (idle_in_block > 0)
+      idle_close($realtime);
+    idle_in_block      = 0;
+    idle_beats_left    = 0;
+    idle_ready_seen    = -1.0;
+    idle_core_fall     = $realtime;
+    idle_capture_after = -1.0;
+    idle_capture_edge  = -1.0;
+  end
+
+  // The transfer that a core reset calls for reaches the core at a core_clk
+  // edge after the release. While the configuration domain is held in reset
+  // no request can be pending, so a configuration reset that began before the
+  // core release moves that bound to its own release.
+  always @(posedge core_rst_n) begin
+    idle_core_rise     = $realtime;
+    idle_capture_after = $realtime;
+    idle_capture_edge  = -1.0;
+  end
+
+  always @(negedge cfg_rst_n) idle_cfg_fall = $realtime;
+
+  always @(posedge cfg_rst_n) begin
+    if (core_rst_n === 1'b1 && idle_core_rise > idle_core_fall && idle_ready_seen < 0 &&
+        idle_cfg_fall <= idle_core_rise) begin
+      idle_capture_after = $realtime;
+      idle_capture_edge  = -1.0;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Judgement of every STATUS read
+  // --------------------------------------------------------------------------
+  // E is the cfg_clk edge at which reg_ack rises and S = E - 2 Tcfg the edge
+  // at which the synchronizer sampled the core level.
+  localparam int IDLE_FREE = 0;
+  localparam int IDLE_ZERO = 1;
+  localparam int IDLE_ONE  = 2;
+
+  string       idle_phase = "other tests";
+  int          idle_zero_reads [string];
+  int          idle_one_reads  [string];
+  int          idle_free_reads [string];
+  int          idle_reset_reads [string];
+  int          idle_reads      = 0;
+  realtime     idle_read_edge  = 0.0;
+  logic [31:0] idle_read_data  = '0;
+  int          idle_read_rule  = IDLE_FREE;
+
+  function automatic void idle_judge(realtime edge_time, logic [31:0] data);
+    real     tc;
+    realtime sample;
+    realtime settled;
+    realtime capture;
+    int      rule;
+    string   why;
+
+    tc     = idle_tcore();
+    sample = edge_time - 2.0 * cfg_period;
+    rule   = IDLE_FREE;
+    why    = "";
+    idle_reads++;
+
+    // a TU in the block across the sample, entered more than 3 Tcore before it
+    foreach (idle_span_from[i])
+      if (rule == IDLE_FREE && idle_span_from[i] <= sample - 3.0 * tc && idle_span_to[i] > sample) begin
+        rule = IDLE_ZERO;
+        why  = $sformatf("a TU entered at %0.3f ns and the block emptied at %0.3f ns", idle_span_from[i],
+                         idle_span_to[i]);
+      end
+    if (rule == IDLE_FREE && idle_in_block > 0 && idle_busy_from <= sample - 3.0 * tc) begin
+      rule = IDLE_ZERO;
+      why  = $sformatf("a TU entered at %0.3f ns and is still in the block", idle_busy_from);
+    end
+
+    // core reset, until the transfer after it can have arrived
+    capture = (idle_capture_edge >= 0) ? idle_capture_edge : edge_time;
+    if (rule == IDLE_FREE && idle_core_fall >= 0 && edge_time > idle_core_fall + tc + 3.0 * cfg_period &&
+        (core_rst_n !== 1'b1 || idle_core_rise < idle_core_fall || sample <= capture)) begin
+      rule = IDLE_ZERO;
+      why  = (core_rst_n !== 1'b1)
+           ? $sformatf("the core reset asserted at %0.3f ns is still low", idle_core_fall)
+           : $sformatf("after the core reset at %0.3f ns no transfer can reach the core before %0.3f ns",
+                       idle_core_fall, capture);
+    end
+
+    // no TU, reset or beat since the block emptied and the configuration arrived
+    if (rule == IDLE_FREE && core_rst_n === 1'b1 && idle_ready_seen >= 0 && idle_in_block == 0 &&
+        coef_valid !== 1'b1) begin
+      settled = (idle_last_end > idle_ready_seen) ? idle_last_end : idle_ready_seen;
+      if (idle_offer_last <= settled && edge_time > settled + tc + 3.0 * cfg_period) begin
+        rule = IDLE_ONE;
+        why  = $sformatf("the block has been empty with a valid configuration since %0.3f ns", settled);
+      end
+    end
+
+    if ($isunknown(data[2]))
+      fail($sformatf("STATUS 0x%08h: IDLE unknown", data));
+    if (data[1] === 1'b1 && data[2] === 1'b1)
+      fail($sformatf("STATUS 0x%08h at %0.3f ns shows the core in reset and IDLE together", data, edge_time));
+    if (rule == IDLE_ZERO && data[2] !== 1'b0)
+      fail($sformatf("STATUS 0x%08h: IDLE read 1 with reg_ack at %0.3f ns, sample edge %0.3f ns, but %s",
+                     data, edge_time, sample, why));
+    if (rule == IDLE_ONE && data[2] !== 1'b1)
+      fail($sformatf("STATUS 0x%08h: IDLE read 0 with reg_ack at %0.3f ns, but %s (lag %0.3f ns)",
+                     data, edge_time, why, tc + 3.0 * cfg_period));
+
+    if (!idle_zero_reads.exists(idle_phase)) begin
+      idle_zero_reads[idle_phase]  = 0;
+      idle_one_reads[idle_phase]   = 0;
+      idle_free_reads[idle_phase]  = 0;
+      idle_reset_reads[idle_phase] = 0;
+    end
+    case (rule)
+      IDLE_ZERO: idle_zero_reads[idle_phase]++;
+      IDLE_ONE:  idle_one_reads[idle_phase]++;
+      default:   idle_free_reads[idle_phase]++;
+    endcase
+    if (data[1] === 1'b1)
+      idle_reset_reads[idle_phase]++;
+    idle_read_edge = edge_time;
+    idle_read_data = data;
+    idle_read_rule = rule;
+
+    // later reads sample later, so spans that ended before this sample are done with
+    while (idle_span_to.size() != 0 && idle_span_to[0] <= sample) begin
+      void'(idle_span_from.pop_front());
+      void'(idle_span_to.pop_front());
+    end
+  endfunction
+
+  // reg_rdata is loaded at the same edge as reg_ack, so it is read just after
+  always @(posedge reg_ack) begin : idle_read_monitor
+    realtime edge_time;
+    if (reg_req === 1'b1 && reg_we === 1'b0 && reg_addr === 6'(REG_STATUS)) begin
+      edge_time = $realtime;
+      #(0.1);
+      idle_judge(edge_time, reg_rdata);
+    end
+  end
+
+  // ==========================================================================
+  // Test: idle status
+  // ==========================================================================
+
+  // One STATUS read whose reg_ack rises at the next cfg_clk edge. A request
+  // raised in the time step of an edge would race the block for it.
+  task automatic idle_read(output logic [31:0] data);
+    if ($realtime - idle_cfg_edge < 0.1)
+      #(0.2);
+    master_immediate = !master_busy;
+    reg_read(REG_STATUS, data);
+  endtask
+
+  task automatic idle_poll(int reads);
+    logic [31:0] data;
+    repeat (reads) idle_read(data);
+  endtask
+
+  task automatic idle_expect(string phase, int zeros, int ones);
+    if (!idle_zero_reads.exists(phase)) begin
+      fail($sformatf("idle: no STATUS read in phase '%s'", phase));
+      return;
+    end
+    $display("IDLE %-34s %3d reads must 0, %3d must 1, %3d free, %3d with bit 1 set", phase,
+             idle_zero_reads[phase], idle_one_reads[phase], idle_free_reads[phase], idle_reset_reads[phase]);
+    if (idle_zero_reads[phase] < zeros)
+      fail($sformatf("idle: phase '%s' had %0d reads that must return 0, expected at least %0d", phase,
+                     idle_zero_reads[phase], zeros));
+    if (idle_one_reads[phase] < ones)
+      fail($sformatf("idle: phase '%s' had %0d reads that must return 1, expected at least %0d", phase,
+                     idle_one_reads[phase], ones));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Residual handshake by hand
+  // --------------------------------------------------------------------------
+  // The sink raises res_ready for one cycle, so exactly one beat is taken, at
+  // the second core_clk edge after the call.
+  task automatic idle_take_beat();
+    while (res_valid !== 1'b1)
+      @(posedge core_clk);
+    @(posedge core_clk);
+    #(0.1);
+    sink_mode = SINK_READY;
+    @(posedge core_clk);
+    #(0.1);
+    sink_mode = SINK_HOLD_LOW;
+    @(posedge core_clk);
+    #(0.1);
+  endtask
+
+  task automatic idle_quiet();
+    sink_mode = SINK_READY;
+    wait_drained();
+    cfg_cycles(4);
+    core_cycles(4);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Resets
+  // --------------------------------------------------------------------------
+  task automatic idle_core_reset(string tag);
+    logic [31:0] data;
+    realtime     fall;
+    int          reads;
+
+    idle_quiet();
+    idle_phase = {"core reset ", tag};
+    @(posedge core_clk);
+    #(0.37 * core_period);
+    core_rst_n = 1'b0;
+    fall = $realtime;
+    while ($realtime - fall < 12.0 * cfg_period + 2.0 * idle_tcore())
+      idle_read(data);
+
+    // the first access starts with the release
+    idle_phase = {"core release ", tag};
+    @(posedge core_clk);
+    #(0.41 * core_period);
+    core_rst_n = 1'b1;
+    idle_read(data);
+    if (idle_read_rule != IDLE_ZERO)
+      fail($sformatf("idle: the first read after the core release was not held to 0 (%s)", tag));
+    reads = 0;
+    while (data[2] !== 1'b1 && reads < 100) begin
+      idle_read(data);
+      reads++;
+    end
+    if (data[2] !== 1'b1)
+      fail($sformatf("idle: IDLE still 0 after %0d reads following the core release (%s)", reads, tag));
+    idle_poll(3);
+    idle_expect({"core reset ", tag}, 2, 0);
+    idle_expect({"core release ", tag}, 1, 1);
+  endtask
+
+  // a core reset with TUs in the block and the output held
+  task automatic idle_core_reset_busy();
+    idle_quiet();
+    idle_phase = "core reset with TUs held";
+    sink_mode = SINK_HOLD_LOW;
+    for (int i = 0; i < 4; i++)
+      push(random_tu(30, 3));
+    core_cycles(200);
+    idle_poll(2);
+    core_reset_pulse(6);
+    idle_poll(4);
+    idle_quiet();
+    idle_poll(2);
+    idle_expect("core reset with TUs held", 2, 1);
+  endtask
+
+  task automatic idle_cfg_reset();
+    logic [31:0] data;
+
+    // idle block: the first access after the release reads 1
+    idle_quiet();
+    idle_poll(1);
+    idle_phase = "cfg reset idle";
+    fork
+      cfg_reset_pulse(5);
+      begin
+        wait (cfg_rst_n === 1'b0);
+        #(0.1);
+        reg_read(REG_STATUS, data);
+        if (idle_read_rule != IDLE_ONE || data[2] !== 1'b1)
+          fail($sformatf("idle: first read after a configuration reset of an idle block gave 0x%08h", data));
+      end
+    join
+    settle_config();
+
+    // a TU held in the block: the first access reads 0
+    idle_phase = "cfg reset busy";
+    sink_mode = SINK_HOLD_LOW;
+    push(new_tu(make_desc(3, 3, variant_flags(0)), STYLE_DENSE, 31));
+    core_cycles(60);
+    fork
+      cfg_reset_pulse(5);
+      begin
+        wait (cfg_rst_n === 1'b0);
+        #(0.1);
+        reg_read(REG_STATUS, data);
+        if (idle_read_rule != IDLE_ZERO || data[2] !== 1'b0)
+          fail($sformatf("idle: first read after a configuration reset with a TU held gave 0x%08h", data));
+      end
+    join
+    settle_config();
+    idle_quiet();
+    idle_expect("cfg reset idle", 0, 1);
+    idle_expect("cfg reset busy", 1, 0);
+  endtask
+
+  // The configuration reset is held over the core reset and released just
+  // after a core_clk edge. With a core period above 3 Tcfg the first access
+  // samples before the next core edge, so before the transfer can arrive.
+  task automatic idle_both_resets();
+    logic [31:0] data;
+    idle_quiet();
+    idle_phase = "cfg reset over core release";
+    @(posedge cfg_clk);
+    #(1.1);
+    cfg_rst_n = 1'b0;
+    @(posedge core_clk);
+    #(0.3);
+    core_rst_n = 1'b0;
+    core_cycles(4);
+    #(0.3);
+    core_rst_n = 1'b1;
+    core_cycles(6);
+    fork
+      begin
+        @(posedge core_clk);
+        #(0.3);
+        cfg_rst_n = 1'b1;
+      end
+      begin
+        reg_read(REG_STATUS, data);
+        if (idle_read_rule != IDLE_ZERO)
+          fail("idle: the first read after the configuration release was not held to 0");
+      end
+    join
+    idle_poll(12);
+    settle_config();
+    idle_poll(2);
+    idle_expect("cfg reset over core release", 1, 1);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Phases of one TU
+  // --------------------------------------------------------------------------
+  task automatic idle_tu_phases(string tag);
+    logic [31:0] data;
+    idle_quiet();
+    sink_mode = SINK_HOLD_LOW;
+
+    // beats entering with a pause before each
+    idle_phase = {"TU input ", tag};
+    push(paused(new_tu(make_desc(4, 4, variant_flags(1)), STYLE_DENSE, 32), 100, 4));
+    while (idle_in_block == 0)
+      @(posedge core_clk);
+    while (idle_beats_left > 0)
+      idle_read(data);
+    idle_poll(1);
+
+    // residuals waiting with res_ready low
+    idle_phase = {"TU held ", tag};
+    idle_poll(8);
+
+    // residuals leaving under random backpressure
+    idle_phase = {"TU stalled ", tag};
+    sink_mode = SINK_RANDOM;
+    sink_pct  = 25;
+    while (idle_in_block > 0)
+      idle_read(data);
+
+    // after the last residual beat
+    idle_phase = {"TU done ", tag};
+    idle_poll(6);
+    idle_expect({"TU input ", tag}, 1, 0);
+    idle_expect({"TU held ", tag}, 8, 0);
+    idle_expect({"TU stalled ", tag}, 1, 0);
+    idle_expect({"TU done ", tag}, 0, 2);
+  endtask
+
+  // TUs back to back, IDLE 0 throughout
+  task automatic idle_back_to_back(string tag);
+    int spans;
+    int ones;
+    logic [31:0] data;
+    idle_quiet();
+    idle_phase = {"back to back ", tag};
+    spans = 0;
+    ones  = 0;
+    sink_mode = SINK_READY;
+    for (int i = 0; i < 24; i++)
+      push(sec4_tu(33));
+    for (int i = 0; i < 3; i++)
+      push(new_tu(make_desc(4, 4, variant_flags(0)), STYLE_SPARSE, 33));
+    while (idle_in_block == 0)
+      @(posedge core_clk);
+    #(3.0 * cfg_period + 3.0 * idle_tcore());
+    while (drv_q.size() != 0 || drv_cur != null) begin
+      idle_read(data);
+      ones += data[2];
+    end
+    wait_drained();
+    idle_expect({"back to back ", tag}, 2, 0);
+    if (ones != 0)
+      fail($sformatf("idle: %0d reads returned 1 while TUs were offered back to back (%s)", ones, tag));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Lag sweeps
+  // --------------------------------------------------------------------------
+  // The read's reg_ack edge is placed k cfg_clk cycles after the event, and
+  // the event at p core_clk cycles after a cfg_clk edge, to meet every phase.
+  task automatic idle_end_sweep(string tag);
+    logic [31:0] data;
+    realtime     taken;
+    int          reach;
+    real         last_zero;
+    real         first_one;
+    idle_phase = {"end sweep ", tag};
+    reach = int'($ceil((idle_tcore() + 3.0 * cfg_period) / cfg_period)) + 1;
+    last_zero = -1.0;
+    first_one = 1.0e9;
+    for (int p = 0; p < 5; p++)
+      for (int k = 0; k <= reach; k++) begin
+        idle_quiet();
+        sink_mode = SINK_HOLD_LOW;
+        push(new_tu(make_desc(2, 2, variant_flags(0)), STYLE_DENSE, 34));
+        while (idle_in_block == 0)
+          @(posedge core_clk);
+        idle_take_beat();
+        while (!(res_valid === 1'b1 && res_last === 1'b1))
+          idle_take_beat();
+        @(posedge cfg_clk);
+        core_cycles(p);
+        idle_take_beat();
+        taken = idle_last_end;
+        repeat (k) @(posedge cfg_clk);
+        idle_read(data);
+        if (data[2] === 1'b0 && idle_read_edge - taken > last_zero)
+          last_zero = idle_read_edge - taken;
+        if (data[2] === 1'b1 && idle_read_edge - taken < first_one)
+          first_one = idle_read_edge - taken;
+      end
+    $display("IDLE end sweep %s: 0 read up to %0.3f ns after the last beat, 1 from %0.3f ns (bounds %0.3f and %0.3f)",
+             tag, last_zero, first_one, 2.0 * cfg_period, idle_tcore() + 3.0 * cfg_period);
+    idle_expect({"end sweep ", tag}, 3, 3);
+  endtask
+
+  task automatic idle_start_sweep(string tag);
+    logic [31:0] data;
+    realtime     entered;
+    int          reach;
+    real         last_one;
+    real         first_zero;
+    idle_phase = {"start sweep ", tag};
+    reach = int'($ceil((3.0 * cfg_period + 4.0 * idle_tcore()) / cfg_period)) + 1;
+    last_one   = -1.0;
+    first_zero = 1.0e9;
+    for (int p = 0; p < 5; p++)
+      for (int k = 0; k <= reach; k++) begin
+        idle_quiet();
+        sink_mode = SINK_HOLD_LOW;
+        @(posedge cfg_clk);
+        core_cycles(p);
+        #(0.1);
+        push(sec4_tu(35));
+        while (idle_in_block == 0)
+          @(posedge core_clk);
+        entered = idle_busy_from;
+        repeat (k) @(posedge cfg_clk);
+        idle_read(data);
+        if (data[2] === 1'b1 && idle_read_edge - entered > last_one)
+          last_one = idle_read_edge - entered;
+        if (data[2] === 1'b0 && idle_read_edge - entered < first_zero)
+          first_zero = idle_read_edge - entered;
+      end
+    idle_quiet();
+    $display("IDLE start sweep %s: 1 read up to %0.3f ns after the first beat, 0 from %0.3f ns (bound %0.3f)",
+             tag, last_one, first_zero, 2.0 * cfg_period + 3.0 * idle_tcore());
+    idle_expect({"start sweep ", tag}, 3, 0);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Sequence
+  // --------------------------------------------------------------------------
+  task automatic test_idle();
+    real   usual;
+    real   periods [3] = '{0.941, 2.9, 9.7};
+    string tag;
+    usual = core_period;
+    sink_mode = SINK_READY;
+
+    idle_phase = "power on";
+    settle_config();
+    idle_quiet();
+    idle_poll(2);
+    idle_expect("power on", 0, 1);
+
+    idle_cfg_reset();
+    foreach (periods[i]) begin
+      core_period = (i == 0) ? usual : periods[i];
+      core_cycles(4);
+      tag = $sformatf("%0.3f ns", core_period);
+      idle_core_reset(tag);
+      idle_tu_phases(tag);
+      idle_back_to_back(tag);
+      idle_end_sweep(tag);
+      idle_start_sweep(tag);
+    end
+    core_period = usual;
+    core_cycles(4);
+    idle_core_reset_busy();
+
+    // a core clock slower than 3 Tcfg
+    core_period = 15.7;
+    core_cycles(4);
+    idle_core_reset("15.700 ns");
+    idle_both_resets();
+    core_period = usual;
+    core_cycles(4);
+    idle_quiet();
+    $display("IDLE %0d STATUS reads judged in this run", idle_reads);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // A first beat taken as the output stalls
+  // --------------------------------------------------------------------------
+  // The beat is taken in the last cycle before a stall of 200 cycles, with
+  // the last residual beat of the only TU ahead waiting, as in the stall
+  // counts test. No read whose sample edge lies more than 3 Tcore after that
+  // beat may return 1 until the new TU's last residual beat is taken. The
+  // core clock is slower than 3 Tcfg, so that a level wrong for one core
+  // cycle reaches a read, and the stall's length moves the release across
+  // the cfg_clk phases.
+  task automatic idle_stall_entry();
+    real         usual;
+    longint      cycle;
+    realtime     entered;
+    realtime     sample;
+    bit          polling;
+    int          wrong;
+    logic [31:0] data;
+
+    usual       = core_period;
+    core_period = 15.052;
+    core_cycles(4);
+    idle_phase = "first beat under a stall";
+    wrong = 0;
+    for (int round = 0; round < 8; round++) begin
+      idle_quiet();
+      entered = -1.0;
+      polling = 1;
+      fork
+        begin
+          stall_accept(new_tu(make_desc(2, 2, variant_flags(0)), STYLE_DENSE, STALL_TAG), null,
+                       new_tu(make_desc(3, 3, variant_flags(0)), STYLE_DENSE, STALL_TAG + 1),
+                       "IDLE under a stall", cycle);
+          @(posedge core_clk);
+          entered = $realtime;
+          repeat (200 + round) @(posedge core_clk);
+          sink_mode = SINK_READY;
+          wait_drained();
+          polling = 0;
+        end
+        while (polling) begin
+          idle_read(data);
+          sample = idle_read_edge - 2.0 * cfg_period;
+          if (entered >= 0 && sample - 3.0 * idle_tcore() >= entered && data[2] === 1'b1 &&
+              (idle_in_block > 0 || idle_last_end > sample)) begin
+            wrong++;
+            fail($sformatf("idle: IDLE read 1 with reg_ack at %0.3f ns, while the TU whose first beat was taken at %0.3f ns under a stall is in the block",
+                           idle_read_edge, entered));
+          end
+        end
+      join
+    end
+    $display("IDLE first beat under a stall: %0d reads returned 1 with the TU in the block", wrong);
+    idle_expect("first beat under a stall", 400, 0);
+    core_period = usual;
+    core_cycles(4);
+  endtask
diff -uNr a/tb/itx_regs_tb.sv b/tb/itx_regs_tb.sv
--- a/tb/itx_regs_tb.sv	2026-12-26 10:56:38.732411150 +0000
+++ b/tb/itx_regs_tb.sv	2026-12-26 10:56:38.742012494 +0000
@@ -187,6 +187,7 @@
   // Core events and counter model
   // ==========================================================================
   bit               events_on;
+  bit               idle_busy;
   bit               errors_flood;
   int unsigned      core_cycle;
   logic [5:0][31:0] counts;
@@ -255,7 +256,7 @@
       ev_beat_in    = 1'b0;
       ev_beat_out   = 1'b0;
       ev_stall      = 1'b0;
-      busy          = 1'b0;
+      busy          = idle_busy;
       ev_parity_err = 1'b0;
       ev_len_err    = 1'b0;
     end
@@ -298,6 +299,175 @@
   end
 
   // ==========================================================================
+  // STATUS IDLE monitor
+  // ==========================================================================
+  // Every STATUS read is held to the lag rules of the idle status. E is the
+  // cfg_clk edge at which reg_ack rises, S = E - 2 Tcfg the sample edge. The
+  // core holds a valid configuration from the core_clk edge at which
+  // core_cfg_valid rose, and a TU is in the block while busy is high.
+  localparam int IDLE_FREE = 0;
+  localparam int IDLE_ZERO = 1;
+  localparam int IDLE_ONE  = 2;
+
+  longint idle_core_edge = -1;
+  longint idle_cfg_edge  = -1;
+  longint idle_core_spans [8];
+  longint idle_cfg_spans  [8];
+  int     idle_core_next;
+  int     idle_cfg_next;
+  bit     idle_valid_prev;
+  longint idle_capture   = -1;
+  longint idle_busy_from = -1;
+  bit     idle_busy_open;
+  longint idle_span_from [$];
+  longint idle_span_to   [$];
+  longint idle_last_end  = -1;
+  longint idle_core_fall = -1;
+  longint idle_read_edge;
+  logic [31:0] idle_read_data;
+  int     idle_rule;
+  string  idle_phase = "other sequences";
+  int     idle_zero_reads [string];
+  int     idle_one_reads  [string];
+  int     idle_free_reads [string];
+
+  function automatic longint idle_longest(input longint spans [8], input int period);
+    automatic longint longest = period;
+    foreach (spans[i]) begin
+      if (spans[i] > longest) begin
+        longest = spans[i];
+      end
+    end
+    return longest;
+  endfunction
+
+  initial forever begin
+    @(posedge cfg_clk);
+    if (idle_cfg_edge >= 0) begin
+      idle_cfg_spans[idle_cfg_next] = $time - idle_cfg_edge;
+      idle_cfg_next = (idle_cfg_next + 1) % 8;
+    end
+    idle_cfg_edge = $time;
+  end
+
+  // busy and core_cfg_valid are sampled as the core level samples them
+  initial forever begin
+    @(posedge core_clk);
+    if (idle_core_edge >= 0) begin
+      idle_core_spans[idle_core_next] = $time - idle_core_edge;
+      idle_core_next = (idle_core_next + 1) % 8;
+    end
+    if (core_cfg_valid === 1'b1 && !idle_valid_prev && idle_core_edge >= 0) begin
+      idle_capture = idle_core_edge;
+    end
+    if (core_cfg_valid !== 1'b1) begin
+      idle_capture = -1;
+    end
+    idle_valid_prev = (core_cfg_valid === 1'b1);
+    if (busy === 1'b1 && !idle_busy_open) begin
+      idle_busy_open = 1'b1;
+      idle_busy_from = idle_core_edge;
+    end else if (busy !== 1'b1 && idle_busy_open) begin
+      idle_busy_open = 1'b0;
+      idle_span_from.push_back(idle_busy_from);
+      idle_span_to.push_back(idle_core_edge);
+      idle_last_end = idle_core_edge;
+      if (idle_span_from.size() > 4096) begin
+        void'(idle_span_from.pop_front());
+        void'(idle_span_to.pop_front());
+      end
+    end
+    idle_core_edge = $time;
+  end
+
+  initial forever begin
+    @(negedge core_rst_pin);
+    idle_core_fall = $time;
+  end
+
+  function automatic void idle_judge(input longint edge_time, input logic [31:0] data);
+    automatic longint tc     = idle_longest(idle_core_spans, core_period);
+    automatic longint tcfg   = idle_longest(idle_cfg_spans, cfg_period);
+    automatic longint sample = edge_time - 2 * tcfg;
+    automatic longint settled;
+    automatic int     rule   = IDLE_FREE;
+    automatic string  why    = "";
+
+    // a TU in the block across the sample, entered more than 3 Tcore before it
+    foreach (idle_span_from[i]) begin
+      if (rule == IDLE_FREE && idle_span_from[i] <= sample - 3 * tc && idle_span_to[i] > sample) begin
+        rule = IDLE_ZERO;
+        why  = $sformatf("busy from %0t to %0t ps", idle_span_from[i], idle_span_to[i]);
+      end
+    end
+    if (rule == IDLE_FREE && idle_busy_open && idle_busy_from <= sample - 3 * tc) begin
+      rule = IDLE_ZERO;
+      why  = $sformatf("busy from %0t ps on", idle_busy_from);
+    end
+
+    // core reset, until the configuration is captured again
+    if (rule == IDLE_FREE && idle_core_fall >= 0 && edge_time > idle_core_fall + tc + 3 * tcfg &&
+        (core_rst_pin !== 1'b1 || idle_capture < 0 || sample <= idle_capture)) begin
+      rule = IDLE_ZERO;
+      why  = (idle_capture < 0) ? $sformatf("no configuration since the core reset at %0t ps", idle_core_fall)
+                                : $sformatf("configuration captured at %0t ps", idle_capture);
+    end
+
+    // empty block with a valid configuration, longer than the lag
+    if (rule == IDLE_FREE && core_rst_pin === 1'b1 && idle_capture >= 0 && !idle_busy_open &&
+        busy !== 1'b1) begin
+      settled = (idle_last_end > idle_capture) ? idle_last_end : idle_capture;
+      if (edge_time > settled + tc + 3 * tcfg) begin
+        rule = IDLE_ONE;
+        why  = $sformatf("no TU since %0t ps", settled);
+      end
+    end
+
+    checks++;
+    if ($isunknown(data[2])) begin
+      fail($sformatf("STATUS 0x%08h: IDLE unknown", data));
+    end
+    if (data[1] === 1'b1 && data[2] === 1'b1) begin
+      fail($sformatf("STATUS 0x%08h shows the core in reset and IDLE together", data));
+    end
+    if (rule == IDLE_ZERO && data[2] !== 1'b0) begin
+      fail($sformatf("STATUS 0x%08h: IDLE read 1, sample edge %0t ps, but %s", data, sample, why));
+    end
+    if (rule == IDLE_ONE && data[2] !== 1'b1) begin
+      fail($sformatf("STATUS 0x%08h: IDLE read 0, but %s (lag %0t ps)", data, why, tc + 3 * tcfg));
+    end
+    if (!idle_zero_reads.exists(idle_phase)) begin
+      idle_zero_reads[idle_phase] = 0;
+      idle_one_reads[idle_phase]  = 0;
+      idle_free_reads[idle_phase] = 0;
+    end
+    case (rule)
+      IDLE_ZERO: idle_zero_reads[idle_phase]++;
+      IDLE_ONE:  idle_one_reads[idle_phase]++;
+      default:   idle_free_reads[idle_phase]++;
+    endcase
+    idle_rule      = rule;
+    idle_read_edge = edge_time;
+    idle_read_data = data;
+
+    while (idle_span_to.size() != 0 && idle_span_to[0] <= sample) begin
+      void'(idle_span_from.pop_front());
+      void'(idle_span_to.pop_front());
+    end
+  endfunction
+
+  // reg_rdata is loaded at the edge that raises reg_ack
+  initial forever begin
+    automatic longint edge_time;
+    @(posedge reg_ack);
+    if (reg_req === 1'b1 && reg_we === 1'b0 && reg_addr === 6'h02) begin
+      edge_time = $time;
+      #1;
+      idle_judge(edge_time, reg_rdata);
+    end
+  end
+
+  // ==========================================================================
   // Register master
   // ==========================================================================
   task automatic access(input bit we, input logic [5:0] addr, input logic [31:0] wdata,
@@ -379,7 +549,7 @@
         known = ($countones(cfg_possible) == 1);
       end
       6'h02: begin
-        expect_data = data & 32'h3;
+        expect_data = data & 32'h7;
         if (long_reset && core_rst_n === 1'b0 && data[1] !== 1'b1) begin
           fail("STATUS does not show the core in reset");
         end
@@ -555,9 +725,12 @@
       automatic logic [31:0] data;
       automatic int          latency;
       access(1'b0, 6'h02, 32'd0, data, acked, latency);
-      if (!acked || data !== 32'd0) begin
+      if (!acked || (data & ~32'h4) !== 32'd0) begin
         fail($sformatf("STATUS reads 0x%08h when idle", data));
       end
+      if (idle_rule != IDLE_ONE || data[2] !== 1'b1) begin
+        fail($sformatf("STATUS reads 0x%08h when idle, IDLE expected", data));
+      end
       if (latency != 1) begin
         fail($sformatf("read latency %0d cycles", latency));
       end
@@ -895,6 +1068,212 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Idle status
+  // --------------------------------------------------------------------------
+  task automatic idle_expect(input string name, input int zeros, input int ones);
+    if (!idle_zero_reads.exists(name)) begin
+      fail($sformatf("no STATUS read in '%s'", name));
+      return;
+    end
+    $display("IDLE %-30s %3d reads must 0, %3d must 1, %3d free", name, idle_zero_reads[name],
+             idle_one_reads[name], idle_free_reads[name]);
+    if (idle_zero_reads[name] < zeros || idle_one_reads[name] < ones) begin
+      fail($sformatf("'%s' had %0d reads that must return 0 and %0d that must return 1, expected %0d and %0d",
+                     name, idle_zero_reads[name], idle_one_reads[name], zeros, ones));
+    end
+  endtask
+
+  task automatic idle_status(output logic [31:0] data);
+    automatic bit acked;
+    automatic int latency;
+    access(1'b0, 6'h02, 32'd0, data, acked, latency);
+  endtask
+
+  task automatic idle_reads(input int count);
+    automatic logic [31:0] data;
+    repeat (count) begin
+      idle_status(data);
+    end
+  endtask
+
+  task automatic idle_settle();
+    repeat (24) begin
+      @(posedge cfg_clk);
+    end
+    repeat (8) begin
+      @(posedge core_clk);
+    end
+    cfg_align();
+  endtask
+
+  // busy follows idle_busy from the next core_clk edge
+  task automatic idle_set_busy(input bit value);
+    @(posedge core_clk);
+    #2;
+    idle_busy = value;
+    @(posedge core_clk);
+    #2;
+  endtask
+
+  task automatic idle_resets(input string tag);
+    automatic logic [31:0] data;
+    automatic int          polls;
+
+    // long core reset, a read at the release, then until IDLE returns
+    phase = {"idle core reset ", tag};
+    idle_phase = phase;
+    cfg_align();
+    core_rst_pin = 1'b0;
+    repeat (16) begin
+      @(posedge cfg_clk);
+    end
+    #1;
+    idle_reads(2);
+    idle_phase = {"idle core release ", tag};
+    core_rst_pin = 1'b1;
+    #1;
+    idle_status(data);
+    if (idle_rule != IDLE_ZERO) begin
+      fail("first read after the core release not held to 0");
+    end
+    polls = 0;
+    while (data[2] !== 1'b1 && polls < 80) begin
+      idle_status(data);
+      polls++;
+    end
+    idle_reads(2);
+    idle_expect({"idle core reset ", tag}, 1, 0);
+    idle_expect({"idle core release ", tag}, 1, 1);
+
+    // configuration reset of an idle block, and with a TU in the block
+    idle_settle();
+    for (int held = 0; held < 2; held++) begin
+      idle_phase = held ? {"idle cfg reset busy ", tag} : {"idle cfg reset ", tag};
+      if (held) begin
+        idle_set_busy(1'b1);
+        repeat (8) begin
+          @(posedge core_clk);
+        end
+      end
+      cfg_align();
+      fork
+        cfg_reset(5);
+        begin
+          #(cfg_period);
+          idle_status(data);
+          if (idle_rule != (held ? IDLE_ZERO : IDLE_ONE)) begin
+            fail($sformatf("first read after a cfg reset %s not judged", held ? "with busy" : "when idle"));
+          end
+        end
+      join
+      idle_set_busy(1'b0);
+      idle_settle();
+      idle_reads(1);
+    end
+    idle_expect({"idle cfg reset ", tag}, 0, 1);
+    idle_expect({"idle cfg reset busy ", tag}, 1, 0);
+
+    // cfg reset held over the core release
+    idle_phase = {"idle both resets ", tag};
+    cfg_align();
+    cfg_rst_pin = 1'b0;
+    core_reset(4);
+    repeat (10) begin
+      @(posedge core_clk);
+    end
+    #3;
+    fork
+      cfg_reset(0);
+      begin
+        #1;
+        idle_status(data);
+        if (idle_rule != IDLE_ZERO) begin
+          fail("first read after both resets not held to 0");
+        end
+      end
+    join
+    polls = 0;
+    while (data[2] !== 1'b1 && polls < 80) begin
+      idle_status(data);
+      polls++;
+    end
+    idle_reads(2);
+    idle_expect({"idle both resets ", tag}, 1, 1);
+    core_allowed = cfg_possible;
+  endtask
+
+  task automatic idle_phases(input string tag);
+    idle_settle();
+    phase = {"idle busy ", tag};
+    idle_phase = phase;
+    idle_set_busy(1'b1);
+    idle_reads(12);
+    idle_phase = {"idle after busy ", tag};
+    phase = idle_phase;
+    idle_set_busy(1'b0);
+    idle_reads(6);
+    idle_expect({"idle busy ", tag}, 4, 0);
+    idle_expect({"idle after busy ", tag}, 0, 2);
+  endtask
+
+  // The read is placed k cfg cycles after the edge of busy, and that edge p
+  // core cycles after a cfg edge.
+  task automatic idle_sweep(input string tag, input bit rising);
+    automatic logic [31:0] data;
+    automatic int          reach;
+    automatic string       name = {rising ? "idle start sweep " : "idle end sweep ", tag};
+    phase = name;
+    idle_phase = name;
+    reach = (rising ? 3 * cfg_period + 4 * core_period : 3 * cfg_period + core_period) / cfg_period + 2;
+    for (int p = 0; p < 5; p++) begin
+      for (int k = 0; k <= reach; k++) begin
+        idle_set_busy(!rising);
+        repeat (4 * cfg_period / core_period + 8) begin
+          @(posedge core_clk);
+        end
+        @(posedge cfg_clk);
+        repeat (p) begin
+          @(posedge core_clk);
+        end
+        #2;
+        idle_busy = rising;
+        @(posedge core_clk);
+        repeat (k + 1) begin
+          @(posedge cfg_clk);
+        end
+        #1;
+        idle_status(data);
+      end
+    end
+    idle_set_busy(1'b0);
+    idle_expect(name, 3, rising ? 0 : 3);
+  endtask
+
+  task automatic idle_cases();
+    automatic int core_periods [3] = '{941, 6100, 1300};
+    automatic int cfg_periods  [3] = '{4000, 1500, 5900};
+    hold_resets = 1'b1;
+    wait (!reset_busy);
+    events_on = 1'b0;
+    idle_busy = 1'b0;
+    foreach (core_periods[i]) begin
+      automatic string tag = $sformatf("%0d/%0d ps", core_periods[i], cfg_periods[i]);
+      core_period = core_periods[i];
+      cfg_period  = cfg_periods[i];
+      idle_settle();
+      idle_resets(tag);
+      idle_phases(tag);
+      idle_sweep(tag, 1'b0);
+      idle_sweep(tag, 1'b1);
+    end
+    idle_phase = "other sequences";
+    phase = "idle done";
+    hold_resets = 1'b0;
+    new_clocks();
+    quiet_check();
+  endtask
+
+  // --------------------------------------------------------------------------
   // Random traffic with random resets
   // --------------------------------------------------------------------------
   task automatic random_traffic(input int operations);
@@ -995,6 +1374,7 @@
     first_cycle_accesses();
     phase = "long core reset";
     long_core_reset();
+    idle_cases();
     ctrl_in_core_reset(16);
     snap_after_core_reset();
     for (int which = 0; which < 3; which++) begin
