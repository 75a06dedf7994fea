--- a/rtl/knysna_bin.sv
+++ b/rtl/knysna_bin.sv
@@ -117,6 +117,7 @@
   logic [11:0] bist_fail;
   logic        credit_error;
   logic        batch_dropped;
+  logic        saturate;
 
   cfg_port u_cfg_port (
     .clk(port_clk),
@@ -164,7 +165,8 @@
     .bist_done(bist_done),
     .bist_fail(bist_fail),
     .credit_error(credit_error),
-    .batch_dropped(batch_dropped)
+    .batch_dropped(batch_dropped),
+    .saturate(saturate)
   );
 
   // FRONT END
@@ -398,6 +400,7 @@
     .desc_base(desc_base),
     .credit_error(credit_error),
     .batch_dropped(batch_dropped),
+    .saturate(saturate),
     .l2_wr_valid(l2_wr_valid),
     .l2_wr_addr(l2_wr_addr),
     .l2_wr_data(l2_wr_data),
