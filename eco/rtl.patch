diff -u a/rtl/itx_cdc.sv b/rtl/itx_cdc.sv
--- a/rtl/itx_cdc.sv	2026-12-24 09:54:54.298752001 +0000
+++ b/rtl/itx_cdc.sv	2026-12-24 09:54:54.537379358 +0000
@@ -22,8 +22,10 @@
   output logic [5:0][31:0] cfg_snap_data,
 
   // core_clk domain
+  output logic             cfg_core_idle,
   output logic             core_cfg_valid,
   output logic [4:0]       core_cfg,
+  input  logic             core_busy,
   input  logic [5:0][31:0] core_counts
 );
 
@@ -41,6 +43,7 @@
   logic            core_snap_ack_q;
   logic            core_valid_q;
   logic            core_alive_q;
+  logic            core_idle_q;
   logic [5:0][31:0] core_hold_q;
 
   logic            cfg_xfer_ack;
@@ -83,6 +86,13 @@
     .q     (cfg_alive)
   );
 
+  itx_sync u_idle_sync (
+    .clk   (cfg_clk),
+    .rst_n (cfg_rst_n),
+    .d     (core_idle_q),
+    .q     (cfg_core_idle)
+  );
+
   // --------------------------------------------------------------------------
   // Synchronizers into core_clk
   // --------------------------------------------------------------------------
@@ -307,6 +317,21 @@
   assign core_cfg_valid = core_valid_q & core_rst_n;
 
   // --------------------------------------------------------------------------
+  // Idle level
+  // --------------------------------------------------------------------------
+  // Out of reset, with a valid configuration and no TU in the block: the
+  // complement of the condition that BUSY_CYCLES counts, with the reset and
+  // configuration terms. It is registered so that the synchronizer into
+  // cfg_clk samples a flop.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      core_idle_q <= 1'b0;
+    end else begin
+      core_idle_q <= core_valid_q & ~core_busy;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Counter copy
   // --------------------------------------------------------------------------
   // The holding registers have no reset, so that a reset cannot change them
diff -u a/rtl/itx_regs.sv b/rtl/itx_regs.sv
--- a/rtl/itx_regs.sv	2026-12-24 09:54:54.299508219 +0000
+++ b/rtl/itx_regs.sv	2026-12-24 09:54:54.537596045 +0000
@@ -110,6 +110,7 @@
   logic             ctrl_done;
   logic             xfer_busy;
   logic             core_alive;
+  logic             core_idle;
   logic             snap_request;
   logic             snap_drop;
   logic             snap_done;
@@ -130,8 +131,10 @@
     .cfg_snap_drop  (snap_drop),
     .cfg_snap_done  (snap_done),
     .cfg_snap_data  (snap_data),
+    .cfg_core_idle  (core_idle),
     .core_cfg_valid (core_cfg_valid),
     .core_cfg       (core_cfg),
+    .core_busy      (busy),
     .core_counts    (core_counts)
   );
 
@@ -179,7 +182,7 @@
     case (reg_addr)
       ADDR_ID:           read_data = ID_VALUE;
       ADDR_CTRL:         read_data = {27'd0, ctrl_q};
-      ADDR_STATUS:       read_data = {30'd0, ~core_alive, xfer_busy};
+      ADDR_STATUS:       read_data = {29'd0, core_idle, ~core_alive, xfer_busy};
       ADDR_TU_COUNT:     read_data = snap_q[0];
       ADDR_BEATS_IN:     read_data = snap_q[1];
       ADDR_BEATS_OUT:    read_data = snap_q[2];
