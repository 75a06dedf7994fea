--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -29,7 +29,8 @@
   input  logic        bist_done,
   input  logic [11:0] bist_fail,
   input  logic        credit_error,
-  input  logic        batch_dropped
+  input  logic        batch_dropped,
+  input  logic        saturate
 );
 
   localparam logic [5:0] CONTROL = 6'h00;
@@ -71,6 +72,7 @@
   logic        error_setup;
   logic        error_credit;
   logic        overflow;
+  logic        saturated;
   logic [11:0] bist_fail_flags;
   logic [15:0] drop_count;
 
@@ -83,6 +85,7 @@
   logic        list_stride_clk;
   logic        desc_base_clk;
   logic        status_clk;
+  logic        saturated_clk;
   logic        bist_fail_clk;
   logic        drop_count_clk;
 
@@ -132,7 +135,7 @@
 
   // RESPONSE
   // Not reset: the cfg_clk side may be sampling it when a gclk reset arrives.
-  assign status_word = {12'd0, bist_fail_flags, 1'b0, overflow, error_credit, error_setup, error_start,
+  assign status_word = {12'd0, bist_fail_flags, saturated, overflow, error_credit, error_setup, error_start,
                         bist_done_flag, pass_done_flag, busy_any};
 
   always_comb begin
@@ -271,6 +274,20 @@
     overflow <= reset ? 1'b0 : batch_dropped | (overflow & ~(clear_status & request_wdata[6]) & ~accept_pass);
   end
 
+  // SATURATION FLAG
+  clock_gate u_cg_saturated (
+    .clk(clk),
+    .enable(saturate | (clear_status & request_wdata[7]) | accept_pass),
+    .reset(reset),
+    .scan_en(scan_en),
+    .test_enable(shift_enable[3]),
+    .gated_clk(saturated_clk)
+  );
+
+  always_ff @(posedge saturated_clk) begin
+    saturated <= reset ? 1'b0 : saturate | (saturated & ~(clear_status & request_wdata[7]) & ~accept_pass);
+  end
+
   // BIST RESULT
   clock_gate u_cg_bist_fail (
     .clk(clk),
