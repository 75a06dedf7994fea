--- a/rtl/flush_writer.sv
+++ b/rtl/flush_writer.sv
@@ -39,6 +39,7 @@
   input  logic [27:0] desc_base,
   output logic credit_error,
   output logic batch_dropped,
+  output logic saturate,
 
   // L2 PORT
   output logic l2_wr_valid,
@@ -239,6 +240,10 @@
   assign updated_half = {prims_next, batches_next};
   assign written = b_half ? {updated_half, source[31:0]} : {source[63:32], updated_half};
 
+  // The batch count alone marks a saturated bin. A batch holds at most four primitives and each
+  // pass starts from cleared counts, so the primitive count cannot saturate first.
+  assign saturate = b_valid & ~b_descriptor & (&batches);
+
   always_comb begin
     for (int slot = 0; slot < 4; slot++) begin
       record_low[16*slot +: 16] = (b_count > 3'(slot)) ? b_batch[16*slot +: 16] : 16'd0;
