--- a/tb/knysna_bin_tb.sv
+++ b/tb/knysna_bin_tb.sv
@@ -67,8 +67,9 @@
   localparam logic [31:0] ERR_SETUP = 32'h0000_0010;
   localparam logic [31:0] ERR_CREDIT = 32'h0000_0020;
   localparam logic [31:0] OVERFLOW = 32'h0000_0040;
+  localparam logic [31:0] SATURATED = 32'h0000_0080;
   localparam logic [31:0] BIST_FAIL = 32'h000F_FF00;
-  localparam logic [31:0] PASS_BITS = BUSY | PASS_DONE | ERR_START | ERR_SETUP | ERR_CREDIT | OVERFLOW;
+  localparam logic [31:0] PASS_BITS = BUSY | PASS_DONE | ERR_START | ERR_SETUP | ERR_CREDIT | OVERFLOW | SATURATED;
 
   // DUT PORTS
   logic gclk;
@@ -1583,6 +1584,409 @@
     for (int p = 0; p < pass_count; p++) run_pass(p);
   endtask
 
+  // SATURATION RUN
+  // Counts from a cleared bin would take about 131,000 triangles to fill. The register-file model therefore
+  // stores bin 575's counts from +replay_preload at the first three passes' clear of the replay words, and
+  // the last batches come through the triangle port.
+  localparam int BATCH_COUNT_MAX = 32767;
+  localparam int PRIM_COUNT_MAX = 131071;
+  localparam int FULL_FX = 31;               // bin 575: bank 7, replay macro 3, word 71, half 1
+  localparam int FULL_FY = 17;
+  localparam int PARTNER_FX = 30;            // bin 574: half 0 of the same word
+  localparam int RUN_IN_BATCHES = 8;
+  localparam int SATURATION_STRIDE = 2;
+  localparam int SATURATION_PASSES = 4;
+  localparam int PRELOAD_PASSES = 3;
+  localparam int TRIAL_LEAD_EDGES = 4;       // cfg_clk edges from planning a trial to the edge that takes its access
+  localparam int SWEEP_FIRST = -16;          // offsets of the last triangle from that edge, in gclk edges
+  localparam int SWEEP_LAST = 0;
+  localparam int SETTLE_CYCLES = 40;
+
+  // +port_fill brings the first pass's bin to its count through the triangle port instead, from a preload of 0.
+  // That takes about 30 s on the RTL and is left out of the sign-off's runs.
+  bit port_fill = 1'b0;
+
+  // Bench copy of the bin counts, written from the specification
+  int model_batches [BINS];
+  int model_prims [BINS];
+  int model_open [BINS];
+  logic [63:0] model_slots [BINS];
+  int model_drops = 0;
+  logic [15:0] prim_next = '0;
+
+  function automatic int bank_of(input int fx, input int fy);
+    return 4 * (fy % 2) + ((fx + fy / 2) % 4);
+  endfunction
+
+  function automatic int bank_address(input int fx, input int fy);
+    return 8 * (fy / 2) + fx / 4;
+  endfunction
+
+  function automatic void set_field(input int pass_index, input int index, input logic [31:0] value);
+    pass_mem[1 + pass_index * PASS_WORDS + index] = value;
+  endfunction
+
+  function automatic void saturation_case();
+    pass_mem[0] = SATURATION_PASSES;
+    pass_count = SATURATION_PASSES;
+    for (int p = 0; p < SATURATION_PASSES; p++) begin
+      set_field(p, F_WIDTH, 4096);
+      set_field(p, F_HEIGHT, 2304);
+      set_field(p, F_LIST_BASE, 32'h0100_0000 + 32'(p) * 32'h0010_0000);
+      set_field(p, F_LIST_STRIDE, SATURATION_STRIDE);
+      set_field(p, F_DESC_BASE, 32'h0200_0000 + 32'(p) * 32'h0001_0000);
+      set_field(p, F_RECORD_FIRST, 64 * p);
+      set_field(p, F_RECORD_COUNT, 0);
+      set_field(p, F_DESCRIPTOR_FIRST, BINS * p);
+      set_field(p, F_DESCRIPTOR_COUNT, BINS);
+      set_field(p, F_DROP_COUNT, 0);
+      set_field(p, F_STATUS, PASS_DONE);
+      set_field(p, F_CREDIT_POOL, CREDIT_MAX);
+      set_field(p, F_CREDIT_PERCENT, 100);
+      set_field(p, F_FLAGS, 0);
+    end
+  endfunction
+
+  function automatic void model_clear();
+    for (int b = 0; b < BINS; b++) begin
+      model_batches[b] = 0;
+      model_prims[b] = 0;
+      model_open[b] = 0;
+      model_slots[b] = '0;
+    end
+    model_drops = 0;
+  endfunction
+
+  // A record is expected from the moment its batch is complete, well before it can leave.
+  function automatic void board_expect_record(input int bin, input logic [27:0] address, input logic [127:0] data);
+    int index;
+    index = field(board_pass, F_RECORD_FIRST) + records_expected;
+    record_mem[index] = {4'd0, address, data};
+    if (bin_count[bin] == 0) bin_first[bin] = index;
+    else if (bin_first[bin] + bin_count[bin] != index) mismatch($sformatf("records of bin %0d not together", bin));
+    bin_count[bin]++;
+    records_expected++;
+  endfunction
+
+  function automatic void model_append(input int bin, input logic [15:0] prim);
+    logic [27:0] address;
+    model_slots[bin][16 * model_open[bin] +: 16] = prim;
+    model_open[bin]++;
+    if (model_open[bin] == 4) begin
+      if (model_batches[bin] >= (1 << SATURATION_STRIDE)) begin
+        model_drops++;
+      end else begin
+        address = 28'(field(board_pass, F_LIST_BASE) >> 4) + 28'(bin << SATURATION_STRIDE) + 28'(model_batches[bin]);
+        board_expect_record(bin, address, {51'd0, 3'd4, 10'(bin), model_slots[bin]});
+      end
+      if (model_batches[bin] < BATCH_COUNT_MAX) model_batches[bin]++;
+      model_prims[bin] = (model_prims[bin] + 4 > PRIM_COUNT_MAX) ? PRIM_COUNT_MAX : model_prims[bin] + 4;
+      model_open[bin] = 0;
+      model_slots[bin] = '0;
+    end
+  endfunction
+
+  function automatic void expect_descriptors(input int pass_index);
+    logic [127:0] data;
+    logic [27:0] address;
+    for (int b = 0; b < BINS; b++) begin
+      if (model_open[b] != 0) mismatch($sformatf("bench: bin %0d left with a partial batch", b));
+      data = {54'd0, 10'(b), 31'd0, 1'(model_batches[b] > (1 << SATURATION_STRIDE)), 17'(model_prims[b]),
+              15'(model_batches[b])};
+      address = 28'(field(pass_index, F_DESC_BASE) >> 4) + 28'(b);
+      descriptor_mem[field(pass_index, F_DESCRIPTOR_FIRST) + b] = {4'd0, address, data};
+    end
+    set_field(pass_index, F_DROP_COUNT, model_drops);
+  endfunction
+
+  // Edges of zero pass at every corner, so a triangle hits exactly the fine bin that holds its box.
+  function automatic logic [255:0] bin_triangle(input int fx, input int fy, input logic [15:0] prim);
+    logic [255:0] word;
+    word = junk_word();
+    word[125:0] = '0;
+    word[137:126] = 12'(128 * fx + $urandom_range(63));
+    word[149:138] = 12'(128 * fx + 64 + $urandom_range(63));
+    word[161:150] = 12'(128 * fy + $urandom_range(63));
+    word[173:162] = 12'(128 * fy + 64 + $urandom_range(63));
+    word[189:174] = prim;
+    word[190] = 1'b0;
+    return word;
+  endfunction
+
+  task automatic send_triangle(input int fx, input int fy);
+    bit taken;
+    offer(bin_triangle(fx, fy, prim_next), taken);
+    model_append(32 * fy + fx, prim_next);
+    prim_next++;
+    last_progress = cycle;
+  endtask
+
+  // Words change a quarter period after a gclk edge, and the port is idle from the quarter period after the last
+  // word is taken.
+  task automatic stop_offering();
+    tri_valid = 1'b0;
+    tri_data = junk_word();
+  endtask
+
+  task automatic send_batches(input int fx, input int fy, input int batches);
+    gclk_cycles(1);
+    for (int i = 0; i < 4 * batches; i++) send_triangle(fx, fy);
+    stop_offering();
+  endtask
+
+  // Two bins of one row on alternate cycles, so that the second one's word comes from the write-back bypass.
+  task automatic send_pairs(input int first_fx, input int second_fx, input int fy, input int batches);
+    gclk_cycles(1);
+    for (int i = 0; i < 4 * batches; i++) begin
+      send_triangle(first_fx, fy);
+      send_triangle(second_fx, fy);
+    end
+    stop_offering();
+  endtask
+
+  task automatic end_saturation_pass(input int pass_index, input logic [31:0] status);
+    bit taken;
+    expect_descriptors(pass_index);
+    set_field(pass_index, F_STATUS, status);
+    gclk_cycles(1);
+    offer(junk_word() | (256'd1 << 190), taken);
+    pass_open = 1'b0;
+    stop_offering();
+    finish_pass(pass_index);
+  endtask
+
+  // Preloaded counts by pass
+  function automatic int preload_batches(input int pass_index);
+    if (pass_index == 0) return port_fill ? 0 : BATCH_COUNT_MAX - RUN_IN_BATCHES;
+    if (pass_index < PRELOAD_PASSES) return BATCH_COUNT_MAX;
+    return 0;
+  endfunction
+
+  function automatic logic [31:0] replay_half(input int batches);
+    return {17'(4 * batches), 15'(batches)};
+  endfunction
+
+  // The plusarg must name bin 575's half and give exactly the counts above, so the model and the bench copy
+  // cannot start a pass from different counts.
+  function automatic void check_preload_plusarg();
+    int bank;
+    string given;
+    string expected;
+    bank = bank_of(FULL_FX, FULL_FY);
+    expected = $sformatf("u_replay[%0d].:%0d:%0d:", bank / 2, bank_address(FULL_FX, FULL_FY), bank % 2);
+    for (int p = 0; p < PRELOAD_PASSES; p++) begin
+      expected = {expected, p == 0 ? "" : ",", $sformatf("%h", replay_half(preload_batches(p)))};
+    end
+    if (!$value$plusargs("replay_preload=%s", given)) given = "(none)";
+    if (given != expected) mismatch($sformatf("+replay_preload=%s, the run needs +replay_preload=%s", given, expected));
+  endfunction
+
+  // The model stores the count at the pass's clear of the replay words, before tri_ready rises.
+  function automatic void expect_preload(input int pass_index);
+    model_batches[32 * FULL_FY + FULL_FX] = preload_batches(pass_index);
+    model_prims[32 * FULL_FY + FULL_FX] = 4 * preload_batches(pass_index);
+  endfunction
+
+  task automatic start_saturation_pass(input int pass_index, input int start_batches);
+    int waited = 0;
+    model_clear();
+    setup_pass(pass_index);
+    start_pass(pass_index);
+    while (tri_ready !== 1'b1 && waited < 200) begin
+      gclk_cycles(1);
+      waited++;
+    end
+    if (tri_ready !== 1'b1) mismatch($sformatf("pass %0d: tri_ready did not rise", pass_index));
+    expect_preload(pass_index);
+    if (start_batches > preload_batches(pass_index)) begin
+      $display("%0.3f ns: %0d batches through the triangle port", $realtime, start_batches - preload_batches(pass_index));
+      send_batches(FULL_FX, FULL_FY, start_batches - preload_batches(pass_index));
+      gclk_cycles(SETTLE_CYCLES);
+    end
+  endtask
+
+  // One batch of the full bin, whose last triangle is taken `offset` gclk edges after the cfg_clk edge that
+  // takes a STATUS access (a read, or a W1C write of bit 7). The access acts on the third gclk edge after that
+  // cfg_clk edge, and a cfg_clk edge within 50 ps of a gclk edge is never used, so the edge count is exact.
+  task automatic timed_batch(input int offset, input bit clear, output logic [31:0] status);
+    real take_ns;
+    real span;
+    int edges;
+    longint take_cycle;
+    longint accept_cycle;
+    longint planned_edge;
+    bit ready;
+
+    // the first three triangles wait in the open batch
+    gclk_cycles(1);
+    for (int i = 0; i < 3; i++) send_triangle(FULL_FX, FULL_FY);
+    stop_offering();
+    gclk_cycles(4);
+
+    forever begin
+      @(posedge cfg_clk);
+      take_ns = $realtime + TRIAL_LEAD_EDGES * cfg_period_ns;
+      #(0.01);
+      span = take_ns - gclk_rise_ns;
+      edges = $rtoi($floor(span / gclk_period_ns));
+      if (span - edges * gclk_period_ns > 0.05 && span - edges * gclk_period_ns < gclk_period_ns - 0.05) break;
+    end
+    take_cycle = cycle + edges;
+    planned_edge = take_cycle + offset;
+    if (planned_edge <= cycle + 1) mismatch($sformatf("offset %0d lies before the trial starts", offset));
+    status = 'x;
+    accept_cycle = -1;
+    fork
+      begin
+        repeat (TRIAL_LEAD_EDGES - 2) @(posedge cfg_clk);
+        #(0.1);
+        if (clear) reg_write(STATUS, SATURATED);
+        else reg_read(STATUS, status);
+      end
+      begin
+        do gclk_cycles(1); while (cycle < planned_edge - 1);
+        tri_valid = 1'b1;
+        tri_data = bin_triangle(FULL_FX, FULL_FY, prim_next);
+        @(negedge gclk);
+        ready = tri_ready === 1'b1;
+        @(posedge gclk);
+        #(gclk_quarter_ns);
+        if (ready) accept_cycle = cycle;
+        stop_offering();
+      end
+    join
+    if (request_cycle != take_cycle || accept_cycle != planned_edge) begin
+      mismatch($sformatf("trial at offset %0d: access taken after gclk edge %0d and triangle on edge %0d, planned %0d and %0d",
+                         offset, request_cycle, accept_cycle, take_cycle, planned_edge));
+    end
+    model_append(32 * FULL_FY + FULL_FX, prim_next);
+    prim_next++;
+    last_progress = cycle;
+    gclk_cycles(SETTLE_CYCLES);
+  endtask
+
+  // Reads find where the set lands against the access, and W1C writes are then placed on both sides of it and
+  // on it. A read samples STATUS on the edge where a write would act, so it sees the flag when the set came at
+  // least one edge earlier.
+  task automatic same_cycle_sweep();
+    logic [31:0] status;
+    bit seen [SWEEP_LAST - SWEEP_FIRST + 1];
+    int last_seen;
+    int offset;
+    bit expected;
+
+    for (int d = SWEEP_FIRST; d <= SWEEP_LAST; d++) begin
+      timed_batch(d, 1'b0, status);
+      seen[d - SWEEP_FIRST] = status[7];
+      reg_write(STATUS, SATURATED);
+      reg_check(STATUS, 0, SATURATED);
+    end
+    last_seen = SWEEP_FIRST - 1;
+    for (int d = SWEEP_FIRST; d <= SWEEP_LAST; d++) begin
+      if (seen[d - SWEEP_FIRST]) begin
+        if (d != last_seen + 1) mismatch($sformatf("a read at offset %0d sees SATURATED, one at %0d did not", d, last_seen + 1));
+        last_seen = d;
+      end
+    end
+    if (last_seen < SWEEP_FIRST || last_seen == SWEEP_LAST) begin
+      mismatch($sformatf("reads from offset %0d to %0d never found the edge that sets SATURATED", SWEEP_FIRST, SWEEP_LAST));
+      return;
+    end
+    $display("%0.3f ns: SATURATED set on the %0d. gclk edge after the batch's last triangle is taken", $realtime,
+             2 - last_seen);
+
+    // At offset last_seen + 1 the set lands on the W1C write's own edge. A set before the write is cleared by it,
+    // and one on it or after it stays.
+    for (int apart = -2; apart <= 2; apart++) begin
+      offset = last_seen + 1 + apart;
+      expected = apart >= 0;
+      timed_batch(offset, 1'b1, status);
+      reg_read(STATUS, status);
+      $display("%0.3f ns: set edge minus W1C edge %0d, SATURATED %b", $realtime, apart, status[7]);
+      if (status[7] !== expected) begin
+        mismatch($sformatf("set edge minus W1C edge %0d leaves SATURATED %b, expected %b", apart, status[7], expected));
+      end
+      if (status[7]) reg_write(STATUS, SATURATED);
+    end
+  endtask
+
+  task automatic test_saturation();
+    logic [31:0] status;
+    check_preload_plusarg();
+    power_on_reset();
+
+    // the full count of 32,767 batches leaves the flag clear, and the next batch sets it
+    $display("%0.3f ns: pass 0, bin 575 from %0d batches", $realtime, BATCH_COUNT_MAX - RUN_IN_BATCHES);
+    start_saturation_pass(0, BATCH_COUNT_MAX - RUN_IN_BATCHES);
+    reg_check(STATUS, BUSY | (model_drops != 0 ? OVERFLOW : 0), PASS_BITS);
+    send_pairs(PARTNER_FX, FULL_FX, FULL_FY, RUN_IN_BATCHES);
+    gclk_cycles(SETTLE_CYCLES);
+    if (model_batches[32 * FULL_FY + FULL_FX] != BATCH_COUNT_MAX) mismatch("bench: bin 575 is not at the full count");
+    reg_check(STATUS, BUSY | OVERFLOW, PASS_BITS);
+    send_batches(FULL_FX, FULL_FY, 1);
+    gclk_cycles(SETTLE_CYCLES);
+    reg_check(STATUS, BUSY | OVERFLOW | SATURATED, PASS_BITS);
+
+    // refused starts keep it, and only a W1C write of bit 7 clears it
+    reg_write(CONTROL, START_PASS, 1'b1);
+    reg_write(CONTROL, START_PASS | START_BIST, 1'b1);
+    reg_check(STATUS, BUSY | OVERFLOW | SATURATED | ERR_START, PASS_BITS);
+    reg_write(STATUS, ~SATURATED);
+    reg_check(STATUS, BUSY | SATURATED, PASS_BITS);
+    reg_write(STATUS, SATURATED);
+    reg_check(STATUS, BUSY, PASS_BITS);
+    send_batches(FULL_FX, FULL_FY, 1);
+    gclk_cycles(SETTLE_CYCLES);
+    reg_check(STATUS, BUSY | OVERFLOW | SATURATED, PASS_BITS);
+    reg_write(STATUS, SATURATED);
+
+    // a set and a W1C write of bit 7 on one edge
+    same_cycle_sweep();
+
+    // cleared after the last update, so that the descriptor read of the full bin is seen alone
+    reg_write(STATUS, SATURATED);
+    reg_check(STATUS, BUSY | OVERFLOW, PASS_BITS);
+    end_saturation_pass(0, PASS_DONE | OVERFLOW);
+
+    // the partner half leaves it clear; an accepted START_PASS clears it, a refused one does not
+    $display("%0.3f ns: pass 1, bin 575 from %0d batches", $realtime, BATCH_COUNT_MAX);
+    start_saturation_pass(1, BATCH_COUNT_MAX);
+    send_batches(PARTNER_FX, FULL_FY, 1);
+    gclk_cycles(SETTLE_CYCLES);
+    reg_check(STATUS, BUSY, PASS_BITS);
+    send_pairs(PARTNER_FX, FULL_FX, FULL_FY, 1);
+    end_saturation_pass(1, PASS_DONE | OVERFLOW | SATURATED);
+    reg_write(CONTROL, START_PASS | START_BIST, 1'b1);
+    reg_check(STATUS, PASS_DONE | OVERFLOW | SATURATED | ERR_START, PASS_BITS);
+    reg_write(STATUS, ERR_START);
+    setup_pass(2);
+    start_pass(2);
+    reg_check(STATUS, BUSY, PASS_BITS);
+
+    // reset clears it
+    $display("%0.3f ns: pass 2, bin 575 from %0d batches, then rst_n", $realtime, BATCH_COUNT_MAX);
+    model_clear();
+    begin
+      int waited = 0;
+      while (tri_ready !== 1'b1 && waited < 200) begin
+        gclk_cycles(1);
+        waited++;
+      end
+    end
+    expect_preload(2);
+    send_batches(FULL_FX, FULL_FY, 1);
+    gclk_cycles(SETTLE_CYCLES);
+    reg_check(STATUS, BUSY | OVERFLOW | SATURATED, PASS_BITS);
+    cut_pass_with_reset(6);
+    check_reset_values();
+
+    // a pass from cleared counts leaves it clear
+    $display("%0.3f ns: pass 3, bin 575 from cleared counts", $realtime);
+    start_saturation_pass(3, 0);
+    send_batches(FULL_FX, FULL_FY, 2 * (1 << SATURATION_STRIDE));
+    end_saturation_pass(3, PASS_DONE | OVERFLOW);
+  endtask
+
   // MAIN
   // Each test runs in a process of its own, which keeps the simulator's build small.
   bit run_go = 1'b0;
@@ -1644,6 +2048,14 @@
     end
   end
 
+  initial begin : saturation_run
+    wait (run_go);
+    if (test_name == "saturation") begin
+      test_saturation();
+      run_done = 1'b1;
+    end
+  end
+
   initial begin : main
     real limit_us;
     rst_n = 1'b0;
@@ -1664,11 +2076,13 @@
     void'($urandom(seed));
     case_dir = test_name == "random" ? $sformatf("tests/cases/random_seed%0d", seed) : {"tests/cases/", test_name};
     if (!(test_name inside {"workload", "latency", "random", "collisions", "overflow", "resets", "registers", "bist",
-                            "shift"})) begin
+                            "shift", "saturation"})) begin
       mismatch($sformatf("unknown test %s", test_name));
       end_run();
     end
-    load_cases();
+    port_fill = $test$plusargs("port_fill");
+    if (test_name == "saturation") saturation_case();
+    else load_cases();
     limit_us = 3000.0;
     fork
       begin
