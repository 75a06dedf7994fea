deliberate test bug: a tclk edge with scan_en low holds the shift phase count instead of clearing it to group 0
--- a/build/eco/src/rtl/shift_phase.sv
+++ b/build/eco/src/rtl/shift_phase.sv
@@ -12,7 +12,7 @@
   // The count sits on the ungated tclk pin and stays out of the chains, so it runs through shift. A tclk
   // edge with scan_en low selects group 0 for the next edge.
   always_ff @(posedge tclk) begin
-    phase <= scan_en ? phase + 2'd1 : 2'd0;
+    phase <= scan_en ? phase + 2'd1 : phase;
   end
 
   always_comb begin
