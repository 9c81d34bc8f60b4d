# deliberate test bug: configuration term dropped from the idle level
--- a/build/avs3_itx_eco/src/rtl/itx_cdc.sv
+++ b/build/avs3_itx_eco/src/rtl/itx_cdc.sv
@@ -320,7 +320,7 @@
     if (!core_rst_n) begin
       core_idle_q <= 1'b0;
     end else begin
-      core_idle_q <= core_valid_q & ~core_busy;
+      core_idle_q <= ~core_busy;
     end
   end
 
