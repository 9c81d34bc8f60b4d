# deliberate test bug: core_idle_q is set, not cleared, by the core reset
--- a/build/avs3_itx_eco/src/rtl/itx_cdc.sv
+++ b/build/avs3_itx_eco/src/rtl/itx_cdc.sv
@@ -318,7 +318,7 @@
   // cfg_clk samples a flop.
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
-      core_idle_q <= 1'b0;
+      core_idle_q <= 1'b1;
     end else begin
       core_idle_q <= core_valid_q & ~core_busy;
     end
