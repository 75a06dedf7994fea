deliberate test bug: an accepted START_PASS leaves SATURATED set
--- a/build/eco/src/rtl/config_regs.sv
+++ b/build/eco/src/rtl/config_regs.sv
@@ -285,7 +285,7 @@
   );
 
   always_ff @(posedge saturated_clk) begin
-    saturated <= reset ? 1'b0 : saturate | (saturated & ~(clear_status & request_wdata[7]) & ~accept_pass);
+    saturated <= reset ? 1'b0 : saturate | (saturated & ~(clear_status & request_wdata[7]));
   end
 
   // BIST RESULT
