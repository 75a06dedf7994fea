--- a/tb/knysna_bin_tb.sv
+++ b/tb/knysna_bin_tb.sv
@@ -1366,38 +1366,200 @@
 
   // Each group shifts on every fourth tclk edge, so filling the longest chain (1,080 flops) with random
   // data takes 4,320 edges. Power is measured over a window of one more full chain length.
+  localparam int SHIFT_START_EDGES = 128;
   localparam int SHIFT_FILL_EDGES = 4400;
   localparam int SHIFT_WINDOW_EDGES = 4400;
+  localparam int SHIFT_RESTART_EDGES [2] = '{129, 128};
+  localparam int SHIFT_RESET_PERIOD = 67;
+  localparam int SHIFT_REPORT_MAX = 8;
 
-  task automatic shift_random(input int edges);
+  // SHIFT GROUP CHECK
+  // An output bit can change only on the edges of the group that holds its register. For every bit the
+  // check keeps the phases (edge number minus one, mod 4) of the edges that changed it.
+  localparam int OUTPUT_BITS = 209;
+  localparam int SCAN_OUT_FIRST = 193;
+
+  bit shift_watch = 1'b0;
+  int shift_edge = 0;                              // tclk edges in this stretch of shift
+  logic [OUTPUT_BITS-1:0] shift_last;
+  bit [3:0] shift_phases [OUTPUT_BITS];
+  bit [3:0] start_phases [OUTPUT_BITS];            // from power-up
+  bit [3:0] fill_phases [OUTPUT_BITS];             // from the fill and window
+  int shift_changes [4];                           // output bit changes by phase
+  int shift_faults = 0;
+
+  function automatic logic [OUTPUT_BITS-1:0] output_word();
+    return {scan_out, cfg_rdata, cfg_err, cfg_ack, l2_link_up, l2_wr_data, l2_wr_addr, l2_wr_valid, tri_ready};
+  endfunction
+
+  function automatic string output_name(input int index);
+    if (index == 0) return "tri_ready";
+    if (index == 1) return "l2_wr_valid";
+    if (index < 30) return $sformatf("l2_wr_addr[%0d]", index + 2);
+    if (index < 158) return $sformatf("l2_wr_data[%0d]", index - 30);
+    if (index == 158) return "l2_link_up";
+    if (index == 159) return "cfg_ack";
+    if (index == 160) return "cfg_err";
+    if (index < SCAN_OUT_FIRST) return $sformatf("cfg_rdata[%0d]", index - 161);
+    return $sformatf("scan_out[%0d]", index - SCAN_OUT_FIRST);
+  endfunction
+
+  function automatic int phase_of(input bit [3:0] phases);
+    for (int p = 0; p < 4; p++) if (phases[p]) return p;
+    return -1;
+  endfunction
+
+  // The first values are read an eighth of a period after the inputs move, because in the netlist
+  // scan_out is gated by test_mode, which rises in the same time step as the first stretch begins.
+  task automatic shift_begin();
+    #(tclk_period_ns / 8.0);
+    shift_edge = 0;
+    shift_last = output_word();
+    for (int i = 0; i < OUTPUT_BITS; i++) shift_phases[i] = '0;
+    for (int p = 0; p < 4; p++) shift_changes[p] = 0;
+    shift_faults = 0;
+    shift_watch = 1'b1;
+  endtask
+
+  // Called a quarter period after each tclk edge, before the inputs move.
+  function automatic void shift_sample();
+    logic [OUTPUT_BITS-1:0] now;
+    int phase;
+    now = output_word();
+    phase = shift_edge % 4;
+    shift_edge++;
+    for (int i = 0; i < OUTPUT_BITS; i++) begin
+      if (now[i] !== shift_last[i]) begin
+        shift_phases[i][phase] = 1'b1;
+        shift_changes[phase]++;
+      end
+    end
+    shift_last = now;
+  endfunction
+
+  function automatic void shift_fault(input string stretch, input string text);
+    shift_faults++;
+    if (shift_faults <= SHIFT_REPORT_MAX) mismatch($sformatf("shift %s: %s", stretch, text));
+  endfunction
+
+  // No output bit may change on two phases, since each edge shifts exactly one group, and a group that
+  // never shifts leaves its phase without a change. Where the chains are stitched, scan_out moves on all
+  // four phases. The RTL and the synthesized netlist tie scan_out low and hold output registers in two
+  // groups alone, so there the fill must change outputs on two phases and every other stretch on one.
+  // After an edge with scan_en low group 0 shifts first: scan_out[k] may then change on phase k/4 alone,
+  // and every bit on the phase that it had in the fill.
+  function automatic void shift_judge(input string stretch, input bit ordered, input bit fill);
+    bit [3:0] seen = '0;
+    bit chains = 1'b0;
+    int changed_bits = 0;
+    int needed;
+    shift_watch = 1'b0;
+    for (int i = 0; i < OUTPUT_BITS; i++) begin
+      seen |= shift_phases[i];
+      if (shift_phases[i] != '0) changed_bits++;
+      if (i >= SCAN_OUT_FIRST && shift_phases[i] != '0) chains = 1'b1;
+      if ($countones(shift_phases[i]) > 1) begin
+        shift_fault(stretch, $sformatf("%s changed on phases %b", output_name(i), shift_phases[i]));
+      end else if (ordered && i >= SCAN_OUT_FIRST && shift_phases[i] != '0
+                   && phase_of(shift_phases[i]) != (i - SCAN_OUT_FIRST) / 4) begin
+        shift_fault(stretch, $sformatf("%s changed on phase %0d, outside its group %0d", output_name(i),
+                                       phase_of(shift_phases[i]), (i - SCAN_OUT_FIRST) / 4));
+      end else if (ordered && !fill && shift_phases[i] != '0 && fill_phases[i] != '0
+                   && shift_phases[i] != fill_phases[i]) begin
+        shift_fault(stretch, $sformatf("%s changed on phase %0d, and on phase %0d in the fill", output_name(i),
+                                       phase_of(shift_phases[i]), phase_of(fill_phases[i])));
+      end
+    end
+    needed = chains ? 4 : (fill ? 2 : 1);
+    if ($countones(seen) < needed) begin
+      shift_fault(stretch, $sformatf("outputs changed on phases %b, fewer than %0d", seen, needed));
+    end
+    if (!ordered) start_phases = shift_phases;
+    if (fill) begin
+      fill_phases = shift_phases;
+      shift_compare_start();
+    end
+    if (shift_faults > SHIFT_REPORT_MAX) mismatch($sformatf("shift %s: %0d faults in all", stretch, shift_faults));
+    $display("%0.3f ns: shift %s, %0d edges, %0d output bits changed, changes by phase %0d %0d %0d %0d", $realtime,
+             stretch, shift_edge, changed_bits, shift_changes[0], shift_changes[1], shift_changes[2], shift_changes[3]);
+  endfunction
+
+  // From power-up the first edge may shift any group, but the groups follow in the order of the fill, so
+  // every bit that changed in both stretches is the same number of phases away from its fill phase.
+  function automatic void shift_compare_start();
+    int rotation = -1;
+    int step;
+    for (int i = 0; i < OUTPUT_BITS; i++) begin
+      if ($countones(start_phases[i]) == 1 && $countones(fill_phases[i]) == 1) begin
+        step = (phase_of(fill_phases[i]) - phase_of(start_phases[i]) + 4) % 4;
+        if (rotation < 0) rotation = step;
+        else if (step != rotation) shift_fault("from power-up", $sformatf("%s is %0d phases from its fill phase, not %0d",
+                                                                          output_name(i), step, rotation));
+      end
+    end
+  endfunction
+
+  // Outside the power window cfg_req stays high and rst_n falls for four edges in every 67, so that
+  // l2_link_up and cfg_ack show their groups in the RTL, where little else reaches an output in shift.
+  // The period is not a multiple of four, so the pulse meets every phase of the handshake.
+  task automatic shift_random(input int edges, input bit stir);
     for (int i = 0; i < edges; i++) begin
       tclk_cycles(1);
+      if (shift_watch) shift_sample();
       scan_in = 16'($urandom);
       tri_valid = 1'($urandom);
       tri_data = junk_word();
+      if (stir) begin
+        rst_n = i % SHIFT_RESET_PERIOD < SHIFT_RESET_PERIOD - 4;
+        cfg_req = 1'b1;
+      end
     end
+    rst_n = 1'b1;
+    cfg_req = 1'b0;
+  endtask
+
+  // One tclk edge with scan_en low, which selects group 0 for the next edge.
+  task automatic shift_restart();
+    scan_en = 1'b0;
+    tclk_cycles(1);
+    scan_en = 1'b1;
   endtask
 
   task automatic test_shift();
     real window_start_ns;
     real window_end_ns;
     power_on_reset();
+
+    // scan_en rises before the first tclk edge, so the shift phase starts from its power-up state
     $display("%0.3f ns: shift", $realtime);
-    tclk_period_ns = 2.5;
-    tclk_running = 1'b1;
     gclk_cycles(1);
+    tclk_period_ns = 2.5;
     test_mode = 1'b1;
-
-    // The shift-phase ring has no reset and loads group 0 only on a tclk edge with scan_en low, so the
-    // tester gives two such edges before the first shift.
-    tclk_cycles(2);
     scan_en = 1'b1;
-    shift_random(SHIFT_FILL_EDGES);
+    shift_begin();
+    tclk_running = 1'b1;
+    shift_random(SHIFT_START_EDGES, 1'b1);
+    shift_judge("from power-up", 1'b0, 1'b0);
+
+    shift_restart();
+    shift_begin();
+    shift_random(SHIFT_FILL_EDGES, 1'b1);
     window_start_ns = $realtime;
-    shift_random(SHIFT_WINDOW_EDGES);
+    shift_random(SHIFT_WINDOW_EDGES, 1'b0);
     window_end_ns = $realtime;
+    shift_judge("fill", 1'b1, 1'b1);
     $display("FIGURE shift_window_start_ns %0d", $rtoi(window_start_ns));
     $display("FIGURE shift_window_end_ns %0d", $rtoi(window_end_ns));
+
+    // The first restart is not a multiple of four edges long, so a phase that kept its value or moved on
+    // over the edge with scan_en low would start the second at another group.
+    for (int r = 0; r < 2; r++) begin
+      shift_restart();
+      shift_begin();
+      shift_random(SHIFT_RESTART_EDGES[r], 1'b1);
+      shift_judge($sformatf("restart %0d", r + 1), 1'b1, 1'b0);
+    end
+
     $display("%0.3f ns: capture", $realtime);
     scan_en = 1'b0;
     tclk_cycles(1);
