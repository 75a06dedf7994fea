deliberate test bug: the test enable of every clock gate stuck at 0, so no register shifts
--- a/build/eco/src/rtl/clock_gate.sv
+++ b/build/eco/src/rtl/clock_gate.sv
@@ -16,7 +16,7 @@
   ICGx1_ASAP7_75t_R u_icg (
     .CLK(clk),
     .ENA(functional_enable),
-    .SE(test_enable),
+    .SE(1'b0),
     .GCLK(gated_clk)
   );
 
