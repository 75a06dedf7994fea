deliberate test bug: the descriptor read of a saturated bin sets SATURATED
--- a/build/eco/src/rtl/flush_writer.sv
+++ b/build/eco/src/rtl/flush_writer.sv
@@ -242,7 +242,7 @@
 
   // The batch count alone marks a saturated bin. A batch holds at most four primitives and each
   // pass starts from cleared counts, so the primitive count cannot saturate first.
-  assign saturate = b_valid & ~b_descriptor & (&batches);
+  assign saturate = b_valid & (&batches);
 
   always_comb begin
     for (int slot = 0; slot < 4; slot++) begin
