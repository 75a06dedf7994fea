deliberate test bug: bit 0 of the shift phase count stuck at 0, so the count stays at group 0 or 2 and that group shifts on every edge
--- a/build/eco/src/rtl/shift_phase.sv
+++ b/build/eco/src/rtl/shift_phase.sv
@@ -12,7 +12,7 @@
   // The count sits on the ungated tclk pin and stays out of the chains, so it runs through shift. A tclk
   // edge with scan_en low selects group 0 for the next edge.
   always_ff @(posedge tclk) begin
-    phase <= scan_en ? phase + 2'd1 : 2'd0;
+    phase <= (scan_en ? phase + 2'd1 : 2'd0) & 2'b10;
   end
 
   always_comb begin
