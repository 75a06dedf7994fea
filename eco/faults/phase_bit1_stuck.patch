deliberate test bug: bit 1 of the shift phase count stuck at 0, so groups 0 and 1 take turns and groups 2 and 3 never shift
--- a/build/eco/src/rtl/shift_phase.sv
+++ b/build/eco/src/rtl/shift_phase.sv
@@ -12,7 +12,7 @@
   // The count sits on the ungated tclk pin and stays out of the chains, so it runs through shift. A tclk
   // edge with scan_en low selects group 0 for the next edge.
   always_ff @(posedge tclk) begin
-    phase <= scan_en ? phase + 2'd1 : 2'd0;
+    phase <= (scan_en ? phase + 2'd1 : 2'd0) & 2'b01;
   end
 
   always_comb begin
