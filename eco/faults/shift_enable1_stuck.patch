deliberate test bug: the decoded shift enable of group 1 stuck at 0, so group 1 never shifts
--- a/build/eco/src/rtl/shift_phase.sv
+++ b/build/eco/src/rtl/shift_phase.sv
@@ -17,7 +17,7 @@
 
   always_comb begin
     for (int group = 0; group < 4; group++) begin
-      shift_enable[group] = scan_en && phase == 2'(group);
+      shift_enable[group] = scan_en && phase == 2'(group) && group != 1;
     end
   end
 
