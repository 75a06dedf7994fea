// Self-checking testbench of the binner, driven by the cases that the reference model writes.
module knysna_bin_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int PASS_MAX = 16;
  localparam int PASS_WORDS = 16;
  localparam int TRIANGLE_MAX = 8192;
  localparam int RECORD_MAX = 8192;
  localparam int DESCRIPTOR_MAX = 8192;
  localparam int BINS = 576;
  localparam int CREDIT_MAX = 32;
  localparam int LATENCY_LIMIT = 14;
  localparam int STALL_RELEASE_CYCLES = 64;
  localparam int PROGRESS_LIMIT_CYCLES = 100000;
  localparam int LINK_UP_EDGES = 34;         // two synchronizer edges, 32 held, then one
  localparam int ACK_EDGES = 3;              // cfg_clk edges from taking a request to cfg_ack
  localparam int CFG_RELEASE_EDGES = 2;      // cfg_clk edges of reset after cfg_rst_n rises
  localparam int START_READY_EDGES = 77;     // gclk edges from taking START_PASS to tri_ready

  // PASS FIELDS
  localparam int F_WIDTH = 0;
  localparam int F_HEIGHT = 1;
  localparam int F_LIST_BASE = 2;
  localparam int F_LIST_STRIDE = 3;
  localparam int F_DESC_BASE = 4;
  localparam int F_TRIANGLE_FIRST = 5;
  localparam int F_TRIANGLE_COUNT = 6;
  localparam int F_RECORD_FIRST = 7;
  localparam int F_RECORD_COUNT = 8;
  localparam int F_DESCRIPTOR_FIRST = 9;
  localparam int F_DESCRIPTOR_COUNT = 10;
  localparam int F_DROP_COUNT = 11;
  localparam int F_STATUS = 12;
  localparam int F_CREDIT_POOL = 13;
  localparam int F_CREDIT_PERCENT = 14;
  localparam int F_FLAGS = 15;

  // PASS AND TRIANGLE FLAGS
  localparam logic [31:0] HOLD_CREDITS_UNTIL_STALL = 32'h0000_0001;
  localparam logic [31:0] HOLD_CREDITS_AFTER_END = 32'h0000_0002;
  localparam logic [31:0] RANDOM_VALID_GAPS = 32'h0000_0004;
  localparam logic [31:0] OFFER_AFTER_END = 32'h0000_0008;
  localparam logic [31:0] CREDIT_AUDIT = 32'h0000_0010;
  localparam logic [31:0] FULL_CREDITS_FOR_DESCRIPTORS = 32'h0000_0020;
  localparam logic [31:0] WINDOW_START = 32'h0001_0000;
  localparam logic [31:0] WINDOW_END = 32'h0002_0000;
  localparam logic [31:0] LAYER_START = 32'h0008_0000;
  localparam logic [31:0] LAYER_END = 32'h0010_0000;

  // REGISTERS
  localparam logic [5:0] CONTROL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] TARGET_WIDTH = 6'h02;
  localparam logic [5:0] TARGET_HEIGHT = 6'h03;
  localparam logic [5:0] LIST_BASE = 6'h04;
  localparam logic [5:0] LIST_STRIDE = 6'h05;
  localparam logic [5:0] DESC_BASE = 6'h06;
  localparam logic [5:0] DROP_COUNT = 6'h07;
  localparam logic [31:0] START_PASS = 32'h1;
  localparam logic [31:0] START_BIST = 32'h2;
  localparam logic [31:0] BUSY = 32'h0000_0001;
  localparam logic [31:0] PASS_DONE = 32'h0000_0002;
  localparam logic [31:0] BIST_DONE = 32'h0000_0004;
  localparam logic [31:0] ERR_START = 32'h0000_0008;
  localparam logic [31:0] ERR_SETUP = 32'h0000_0010;
  localparam logic [31:0] ERR_CREDIT = 32'h0000_0020;
  localparam logic [31:0] OVERFLOW = 32'h0000_0040;
  localparam logic [31:0] SATURATED = 32'h0000_0080;
  localparam logic [31:0] BIST_FAIL = 32'h000F_FF00;
  localparam logic [31:0] PASS_BITS = BUSY | PASS_DONE | ERR_START | ERR_SETUP | ERR_CREDIT | OVERFLOW | SATURATED;

  // DUT PORTS
  logic gclk;
  logic rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic tclk;
  logic tri_valid;
  logic tri_ready;
  logic [255:0] tri_data;
  logic l2_wr_valid;
  logic [27:0] l2_wr_addr;
  logic [127:0] l2_wr_data;
  logic l2_credit;
  logic l2_link_up;
  logic cfg_req;
  logic cfg_ack;
  logic cfg_err;
  logic cfg_write;
  logic [5:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  knysna_bin dut (
    .gclk(gclk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .tclk(tclk),
    .tri_valid(tri_valid),
    .tri_ready(tri_ready),
    .tri_data(tri_data),
    .l2_wr_valid(l2_wr_valid),
    .l2_wr_addr(l2_wr_addr),
    .l2_wr_data(l2_wr_data),
    .l2_credit(l2_credit),
    .l2_link_up(l2_link_up),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  int seed = 1;
  string case_dir = "";
  int errors = 0;
  bit checks_on = 1'b0;        // outputs are judged once reset has acted
  bit pass_open = 1'b0;        // the block may take triangle words
  bit pass_running = 1'b0;     // a pass is expected to make progress
  bit pass_started_once = 1'b0;
  int l2_pool = CREDIT_MAX;    // most credits the L2 slice lets the block hold
  int l2_percent = 100;        // chance of a grant in a cycle

  // CLOCKS
  real gclk_period_ns = 0.909;
  real gclk_high_ns = 0.455;
  real gclk_low_ns = 0.454;
  real gclk_quarter_ns = 0.227;
  real cfg_period_ns = 5.0;
  real tclk_period_ns = 2.5;
  bit tclk_running = 1'b0;
  longint cycle = 0;           // gclk rising edges so far
  real gclk_rise_ns = 0.0;     // time of the last one
  longint cfg_edge = 0;        // cfg_clk rising edges so far

  initial begin : gclk_generator
    gclk = 1'b0;
    if ($value$plusargs("period_ns=%f", gclk_period_ns)) begin
      gclk_high_ns = $rtoi(gclk_period_ns * 500.0 + 0.5) / 1000.0;
      gclk_low_ns = gclk_period_ns - gclk_high_ns;
      gclk_quarter_ns = gclk_period_ns / 4.0;
    end
    forever begin
      #(gclk_low_ns);
      gclk = 1'b1;
      cycle++;
      gclk_rise_ns = $realtime;
      #(gclk_high_ns);
      gclk = 1'b0;
    end
  end

  // cfg_clk starts off the gclk grid, so the two drift against each other
  initial begin : cfg_clk_generator
    cfg_clk = 1'b0;
    #1.37;
    forever begin
      #(cfg_period_ns / 2.0);
      cfg_clk = ~cfg_clk;
      if (cfg_clk) cfg_edge++;
    end
  end

  initial begin : tclk_generator
    tclk = 1'b0;
    forever begin
      wait (tclk_running);
      #(tclk_period_ns / 2.0);
      tclk = 1'b1;
      #(tclk_period_ns / 2.0);
      tclk = 1'b0;
    end
  end

  task automatic gclk_cycles(input int count);
    repeat (count) begin
      @(posedge gclk);
      #(gclk_quarter_ns);
    end
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) begin
      @(posedge cfg_clk);
      #(cfg_period_ns / 4.0);
    end
  endtask

  task automatic tclk_cycles(input int count);
    repeat (count) begin
      @(posedge tclk);
      #(tclk_period_ns / 4.0);
    end
  endtask

  // FAILURE REPORTS
  function automatic void mismatch(input string text);
    errors++;
    $display("%0.3f ns, gclk edge %0d, test %s: %s", $realtime, cycle, test_name, text);
    $error("%s", text);
  endfunction

  task automatic end_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CASES
  logic [31:0] pass_mem [1 + PASS_MAX * PASS_WORDS];
  logic [287:0] triangle_mem [TRIANGLE_MAX];
  logic [159:0] record_mem [RECORD_MAX];
  logic [159:0] descriptor_mem [DESCRIPTOR_MAX];
  int pass_count = 0;

  function automatic int field(input int pass_index, input int index);
    return int'(pass_mem[1 + pass_index * PASS_WORDS + index]);
  endfunction

  task automatic load_cases();
    for (int i = 0; i < 1 + PASS_MAX * PASS_WORDS; i++) pass_mem[i] = '0;
    $readmemh({case_dir, "/passes.hex"}, pass_mem);
    $readmemh({case_dir, "/triangles.hex"}, triangle_mem);
    $readmemh({case_dir, "/records.hex"}, record_mem);
    $readmemh({case_dir, "/descriptors.hex"}, descriptor_mem);
    pass_count = int'(pass_mem[0]);
    if ($isunknown(pass_mem[0]) || pass_count < 1 || pass_count > PASS_MAX) begin
      mismatch($sformatf("no usable cases in %s", case_dir));
      end_run();
    end
  endtask

  // SCOREBOARD
  // Records are matched per bin in order, since the order across bins is free.
  // Descriptors follow every record, in ascending bin number.
  int board_pass = -1;
  int bin_first [BINS];
  int bin_count [BINS];
  int bin_seen [BINS];
  int records_expected = 0;
  int records_seen = 0;
  int descriptors_first = 0;
  int descriptors_expected = 0;
  int descriptors_seen = 0;
  int accept_edge [65536];
  int latency_max = 0;
  int latency_samples = 0;
  longint last_progress = 0;

  function automatic void board_load(input int pass_index);
    int first;
    int bin;
    for (int b = 0; b < BINS; b++) begin
      bin_first[b] = 0;
      bin_count[b] = 0;
      bin_seen[b] = 0;
    end
    first = field(pass_index, F_RECORD_FIRST);
    records_expected = field(pass_index, F_RECORD_COUNT);
    for (int i = first; i < first + records_expected; i++) begin
      bin = int'(record_mem[i][73:64]);
      if (bin_count[bin] == 0) bin_first[bin] = i;
      else if (bin_first[bin] + bin_count[bin] != i) mismatch($sformatf("case file: records of bin %0d not together", bin));
      bin_count[bin]++;
    end
    records_seen = 0;
    descriptors_first = field(pass_index, F_DESCRIPTOR_FIRST);
    descriptors_expected = field(pass_index, F_DESCRIPTOR_COUNT);
    descriptors_seen = 0;
    board_pass = pass_index;
  endfunction

  function automatic bit board_complete();
    return board_pass >= 0 && records_seen == records_expected && descriptors_seen == descriptors_expected;
  endfunction

  function automatic void board_write(input logic [27:0] address, input logic [127:0] data);
    logic [159:0] expected;
    int bin;
    int latency;
    last_progress = cycle;
    if ($isunknown({address, data})) begin
      mismatch($sformatf("L2 write with unknown bits: address %h data %h", address, data));
    end else if (board_pass < 0) begin
      mismatch($sformatf("L2 write while no pass runs: address %h data %h", address, data));
    end else if (records_seen < records_expected) begin
      bin = int'(data[73:64]);
      if (bin >= BINS || bin_seen[bin] >= bin_count[bin]) begin
        mismatch($sformatf("pass %0d: unexpected record for bin %0d (%0d of %0d seen): address %h data %h",
                           board_pass, bin, bin >= BINS ? 0 : bin_seen[bin], bin >= BINS ? 0 : bin_count[bin],
                           address, data));
      end else begin
        expected = record_mem[bin_first[bin] + bin_seen[bin]];
        if (address !== expected[155:128] || data !== expected[127:0]) begin
          mismatch($sformatf("pass %0d: record %0d of bin %0d: got address %h data %h, expected address %h data %h",
                             board_pass, bin_seen[bin], bin, address, data, expected[155:128], expected[127:0]));
        end
        if (data[76:74] == 3'd4) begin
          latency = int'(cycle + 1) - accept_edge[data[63:48]];
          latency_samples++;
          if (latency > latency_max) latency_max = latency;
        end
        bin_seen[bin]++;
        records_seen++;
        if (records_seen == records_expected && (field(board_pass, F_FLAGS) & FULL_CREDITS_FOR_DESCRIPTORS) != 0) begin
          l2_pool = CREDIT_MAX;
          l2_percent = 100;
        end
      end
    end else if (descriptors_seen < descriptors_expected) begin
      expected = descriptor_mem[descriptors_first + descriptors_seen];
      if (address !== expected[155:128] || data !== expected[127:0]) begin
        mismatch($sformatf("pass %0d: descriptor %0d: got address %h data %h, expected address %h data %h",
                           board_pass, descriptors_seen, address, data, expected[155:128], expected[127:0]));
      end
      descriptors_seen++;
    end else begin
      mismatch($sformatf("pass %0d: write after its last descriptor: address %h data %h", board_pass, address, data));
    end
  endfunction

  // L2 SLICE MODEL
  // It grants a credit only while l2_link_up is high and it holds fewer than its pool.
  // A write must find a credit that the block took at an earlier edge.
  bit l2_hold = 1'b0;
  int l2_extra = 0;            // credits to grant beyond the pool, which the block must drop
  int l2_budget = -1;          // grants left, -1 for no limit
  int l2_held = 0;             // credits taken by the block, less its writes
  bit l2_wire = 1'b0;          // credit driven in this cycle
  bit l2_wire_extra = 1'b0;
  longint l2_writes = 0;

  always @(posedge gclk) begin : l2_grant
    #(gclk_quarter_ns);
    l2_wire = 1'b0;
    l2_wire_extra = 1'b0;
    if (l2_link_up === 1'b1 && test_mode === 1'b0) begin
      if (l2_extra > 0) begin
        l2_wire = 1'b1;
        l2_wire_extra = 1'b1;
        l2_extra--;
      end else if (!l2_hold && l2_budget != 0 && l2_held < l2_pool && $urandom_range(99) < l2_percent) begin
        l2_wire = 1'b1;
      end
    end
    if (l2_wire && l2_budget > 0) l2_budget--;
    l2_credit = l2_wire;
  end

  always @(negedge gclk) begin : l2_receive
    if (checks_on && test_mode === 1'b0) begin
      if (l2_wr_valid === 1'b1) begin
        if (l2_held <= 0) mismatch($sformatf("L2 write without a credit: address %h", l2_wr_addr));
        l2_held--;
        l2_writes++;
        board_write(l2_wr_addr, l2_wr_data);
      end else if (l2_wr_valid !== 1'b0) begin
        mismatch("l2_wr_valid is unknown");
      end
      if (l2_link_up !== 1'b1) begin
        l2_held = 0;
      end else if (l2_wire_extra) begin
        if (l2_held < CREDIT_MAX) l2_held++;
      end else begin
        l2_held += int'(l2_wire);
      end
      if (l2_held > CREDIT_MAX) mismatch($sformatf("L2 slice holds %0d credits outstanding", l2_held));
    end
  end

  // RESET AND PORT MONITORS
  int reset_edges = 0;         // gclk edges with rst_n low
  int cfg_reset_edges = 0;     // cfg_clk edges with cfg_rst_n low
  longint release_edge = 0;    // first gclk edge after rst_n rose
  longint link_up_edge = 0;    // gclk edge that raised l2_link_up, 0 while it is low
  longint cfg_release_edge = 0;  // last cfg_clk edge with cfg_rst_n low
  longint gclk_reset_count = 0;  // falls of rst_n so far
  bit link_watch = 1'b0;
  bit previous_ack = 1'b0;
  bit previous_req = 1'b0;

  always @(posedge gclk) begin
    if (rst_n === 1'b0) begin
      reset_edges++;
      link_watch = 1'b1;
      release_edge = 0;
    end else begin
      if (reset_edges != 0) release_edge = cycle;
      reset_edges = 0;
    end
  end

  always @(negedge gclk) begin : gclk_monitor
    if (checks_on && test_mode === 1'b0) begin
      if (reset_edges >= 2 && (tri_ready !== 1'b0 || l2_wr_valid !== 1'b0 || l2_link_up !== 1'b0)) begin
        mismatch($sformatf("in reset: tri_ready %b l2_wr_valid %b l2_link_up %b", tri_ready, l2_wr_valid, l2_link_up));
      end
      if (link_watch && rst_n === 1'b1 && release_edge != 0 && l2_link_up === 1'b1) begin
        if (cycle - release_edge < LINK_UP_EDGES) begin
          mismatch($sformatf("l2_link_up rose on the %0d. gclk edge after rst_n, not before the %0d.",
                             cycle - release_edge + 1, LINK_UP_EDGES + 1));
        end
        link_watch = 1'b0;
      end
      if (l2_link_up !== 1'b1) link_up_edge = 0;
      else if (link_up_edge == 0) link_up_edge = cycle;
      if (link_watch && release_edge != 0 && cycle - release_edge > 200) begin
        mismatch("l2_link_up did not rise after reset");
        link_watch = 1'b0;
      end
      if (tri_valid === 1'b1 && tri_ready === 1'b1 && !pass_open && rst_n === 1'b1) begin
        mismatch("triangle word taken while no pass is open");
      end
      if (!pass_started_once && tri_ready !== 1'b0) mismatch("tri_ready high before any pass");
      if (tri_ready !== 1'b0 && tri_ready !== 1'b1) mismatch("tri_ready is unknown");
      if (l2_link_up !== 1'b0 && l2_link_up !== 1'b1) mismatch("l2_link_up is unknown");
      if (scan_out !== 16'h0000) mismatch($sformatf("scan_out %h in function mode", scan_out));
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b0) begin
      cfg_reset_edges++;
      cfg_release_edge = cfg_edge;
    end else begin
      cfg_reset_edges = 0;
    end
  end

  always @(negedge rst_n) gclk_reset_count++;

  // HANDSHAKE TIMING
  // The first cfg_clk edge that finds cfg_req high takes the request when both domains are settled.
  // A gclk edge within 20 ps of it makes the gclk count ambiguous, and such a sample is not judged.
  bit request_seen = 1'b0;
  longint request_edge = 0;    // cfg_clk edge that took the last request
  longint request_cycle = 0;   // gclk edges before it
  bit request_judged = 1'b0;
  bit start_watch = 1'b0;      // a START_PASS is expected to open the port
  longint start_cycle = -1;
  bit start_judged = 1'b0;

  function automatic bit domains_settled();
    return test_mode === 1'b0 && rst_n === 1'b1 && cfg_rst_n === 1'b1 && l2_link_up === 1'b1
           && link_up_edge != 0 && cycle - link_up_edge >= 16 && cfg_edge - cfg_release_edge >= 3;
  endfunction

  always @(posedge cfg_clk) begin : request_sampler
    if (cfg_req === 1'b1 && !request_seen) begin
      request_seen = 1'b1;
      request_edge = cfg_edge;
      request_cycle = cycle;
      request_judged = ($realtime - gclk_rise_ns > 0.02) && (gclk_rise_ns + gclk_period_ns - $realtime > 0.02);
      if (start_watch && start_cycle < 0 && cfg_write === 1'b1 && cfg_addr === CONTROL) begin
        start_cycle = request_cycle;
        start_judged = request_judged && domains_settled();
      end
    end else if (cfg_req !== 1'b1) begin
      request_seen = 1'b0;
    end
  end

  always @(negedge gclk) begin : start_monitor
    if (start_watch && start_cycle >= 0 && tri_ready === 1'b1) begin
      if (!start_judged) begin
        $display("%0.3f ns: START_PASS taken too close to a gclk edge, or before both domains settled; its timing is not judged",
                 $realtime);
      end else if (cycle - start_cycle != START_READY_EDGES) begin
        mismatch($sformatf("tri_ready rose on the %0d. gclk edge after the cfg_clk edge that took START_PASS, not the %0d.",
                           cycle - start_cycle, START_READY_EDGES));
      end
      start_watch = 1'b0;
    end
  end

  always @(negedge cfg_clk) begin : cfg_monitor
    if (checks_on && test_mode === 1'b0) begin
      if (cfg_reset_edges >= 2 && (cfg_ack !== 1'b0 || cfg_err !== 1'b0)) begin
        mismatch($sformatf("in cfg reset: cfg_ack %b cfg_err %b", cfg_ack, cfg_err));
      end
      if (cfg_rst_n === 1'b1 && cfg_reset_edges == 0) begin
        if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) mismatch("cfg_ack is unknown");
        if (cfg_ack === 1'b1 && !previous_ack && !previous_req) mismatch("cfg_ack rose without a request");
        if (cfg_ack === 1'b0 && previous_ack && previous_req && cfg_req === 1'b1) mismatch("cfg_ack fell while cfg_req was high");
      end
    end
    previous_ack = (cfg_ack === 1'b1);
    previous_req = (cfg_req === 1'b1);
  end

  always @(posedge gclk) begin : progress_watchdog
    if (pass_running && !l2_hold && cycle - last_progress > longint'(PROGRESS_LIMIT_CYCLES)) begin
      mismatch($sformatf("no progress for %0d cycles: %0d of %0d records and %0d of %0d descriptors seen",
                         PROGRESS_LIMIT_CYCLES, records_seen, records_expected, descriptors_seen, descriptors_expected));
      end_run();
    end
  end

  // REGISTER PORT MASTER
  task automatic cfg_raise(input bit write, input logic [5:0] address, input logic [31:0] data);
    cfg_cycles(1);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
  endtask

  longint ack_edge = 0;        // cfg_clk edge that raised the last cfg_ack

  task automatic cfg_wait_ack(output logic [31:0] rdata, output logic err, input int timeout_cycles);
    int waited = 0;
    rdata = 'x;
    err = 1'bx;
    forever begin
      @(negedge cfg_clk);
      if (cfg_ack === 1'b1) begin
        rdata = cfg_rdata;
        err = cfg_err;
        ack_edge = cfg_edge;
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        mismatch($sformatf("no cfg_ack within %0d cfg_clk cycles (address %h)", timeout_cycles, cfg_addr));
        break;
      end
    end
    #(cfg_period_ns / 4.0);
  endtask

  // The master changes the write fields once the acknowledge is seen, so that the block must hold its own copy.
  // It may also keep cfg_req high for a while, which must not start the access again.
  int cfg_linger_min = 0;
  int cfg_linger_max = 0;

  task automatic cfg_drop(input int timeout_cycles);
    int waited = 0;
    cfg_cycles(1 + cfg_linger_min + $urandom_range(cfg_linger_max));
    cfg_req = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 6'($urandom);
    cfg_wdata = $urandom;
    forever begin
      @(negedge cfg_clk);
      if (cfg_ack === 1'b0) break;
      waited++;
      if (waited > timeout_cycles) begin
        mismatch("cfg_ack did not fall");
        break;
      end
    end
    #(cfg_period_ns / 4.0);
  endtask

  // One process drives the port and checks every answer, and the tasks below hand it an access.
  // This keeps each call small, which the simulator's build time needs.
  bit reg_busy = 1'b0;
  bit reg_op_write = 1'b0;
  logic [5:0] reg_op_address = '0;
  logic [31:0] reg_op_data = '0;
  logic [31:0] reg_op_mask = '0;
  bit reg_op_expect_err = 1'b0;
  logic [31:0] reg_result = '0;

  initial begin : register_master
    logic err;
    bit settled;
    longint resets;
    forever begin
      wait (reg_busy);
      cfg_raise(reg_op_write, reg_op_address, reg_op_write ? reg_op_data : $urandom);
      settled = domains_settled();
      resets = gclk_reset_count;
      cfg_wait_ack(reg_result, err, 400);
      if (settled && resets == gclk_reset_count && ack_edge - request_edge != ACK_EDGES) begin
        mismatch($sformatf("cfg_ack rose on the %0d. cfg_clk edge after the one that took the request, not the %0d.",
                           ack_edge - request_edge, ACK_EDGES));
      end
      cfg_drop(400);
      if (err !== reg_op_expect_err) begin
        mismatch($sformatf("%s register %h: cfg_err %b, expected %b", reg_op_write ? "write to" : "read of",
                           reg_op_address, err, reg_op_expect_err));
      end
      if (!reg_op_write && (reg_result & reg_op_mask) !== (reg_op_data & reg_op_mask)) begin
        mismatch($sformatf("register %h reads %h, expected %h under mask %h", reg_op_address, reg_result, reg_op_data,
                           reg_op_mask));
      end
      reg_busy = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data, input logic [31:0] mask,
                            input bit expect_err);
    reg_op_write = write;
    reg_op_address = address;
    reg_op_data = data;
    reg_op_mask = mask;
    reg_op_expect_err = expect_err;
    reg_busy = 1'b1;
    wait (!reg_busy);
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [31:0] data, input bit expect_err = 1'b0);
    reg_access(1'b1, address, data, '0, expect_err);
  endtask

  task automatic reg_check(input logic [5:0] address, input logic [31:0] expected, input logic [31:0] mask = '1,
                           input bit expect_err = 1'b0);
    reg_access(1'b0, address, expected, mask, expect_err);
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, '0, 1'b0);
    data = reg_result;
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int polls, output logic [31:0] status);
    for (int i = 0; i < polls; i++) begin
      reg_read(STATUS, status);
      if ((status & mask) === value) return;
      gclk_cycles(20);
    end
    mismatch($sformatf("STATUS %h never matched %h under mask %h", status, value, mask));
  endtask

  // TRIANGLE PORT
  bit feed_abort = 1'b0;
  bit hold_until_stall = 1'b0;
  int pass_accepted = 0;
  longint window_start_edge = 0;
  int window_start_index = 0;
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;
  real rate_min = 1.0e9;
  longint layer_start_edge = 0;
  int layer_start_index = 0;
  int layer_cycles = 0;

  function automatic logic [255:0] junk_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) word[32 * i +: 32] = $urandom;
    return word;
  endfunction

  // Offer one word until the block takes it, or until the run aborts the feed.
  task automatic offer(input logic [255:0] word, output bit taken);
    int waited = 0;
    tri_valid = 1'b1;
    tri_data = word;
    taken = 1'b0;
    forever begin
      @(negedge gclk);
      taken = (tri_ready === 1'b1) && !feed_abort;
      @(posedge gclk);
      #(gclk_quarter_ns);
      if (taken || feed_abort) break;
      waited++;
      if (hold_until_stall && waited >= STALL_RELEASE_CYCLES) begin
        $display("%0.3f ns: input stalled with credits withheld after %0d words and %0d records; credits resume", $realtime,
                 pass_accepted, records_seen);
        hold_until_stall = 1'b0;
        l2_hold = 1'b0;
      end
    end
  endtask

  // A word held on the port that the block must not take
  task automatic offer_forever(input logic [255:0] word);
    gclk_cycles(1);
    tri_valid = 1'b1;
    tri_data = word;
  endtask

  task automatic offer_none();
    gclk_cycles(1);
    tri_valid = 1'b0;
    tri_data = junk_word();
  endtask

  task automatic feed_pass(input int pass_index);
    int first;
    int count;
    int gap;
    logic [31:0] flags;
    logic [31:0] control;
    logic [287:0] entry;
    bit taken;
    first = field(pass_index, F_TRIANGLE_FIRST);
    count = field(pass_index, F_TRIANGLE_COUNT);
    flags = field(pass_index, F_FLAGS);
    gclk_cycles(1);
    for (int i = first; i < first + count; i++) begin
      entry = triangle_mem[i];
      control = entry[287:256];
      gap = int'(control[15:0]);
      if ((flags & RANDOM_VALID_GAPS) != 0 && $urandom_range(99) < 15) gap += $urandom_range(3, 1);
      for (int g = 0; g < gap; g++) begin
        tri_valid = 1'b0;
        tri_data = junk_word();
        gclk_cycles(1);
      end
      offer(entry[255:0], taken);
      if (feed_abort) return;
      pass_accepted++;
      last_progress = cycle;
      accept_edge[entry[189:174]] = int'(cycle);
      if ((control & WINDOW_START) != 0) begin
        window_start_edge = cycle;
        window_start_index = i;
        if (window_start_ns == 0.0) window_start_ns = $realtime;
      end
      if ((control & WINDOW_END) != 0) begin
        real rate;
        rate = 1000.0 * (i - window_start_index) / real'(cycle - window_start_edge);
        $display("pass %0d: %0d triangles in %0d cycles, %0.1f per 1000 cycles", pass_index, i - window_start_index,
                 cycle - window_start_edge, rate);
        if (rate < rate_min) rate_min = rate;
        window_end_ns = $realtime;
      end
      if ((control & LAYER_START) != 0) begin
        layer_start_edge = cycle;
        layer_start_index = i;
      end
      if ((control & LAYER_END) != 0) begin
        layer_cycles = int'(cycle - layer_start_edge) + 1;
        $display("pass %0d: layer of %0d triangles taken in %0d cycles", pass_index, i - layer_start_index + 1,
                 layer_cycles);
        if (layer_cycles > i - layer_start_index + 1) begin
          mismatch($sformatf("pass %0d: layer of %0d triangles took %0d cycles, not one a cycle", pass_index,
                             i - layer_start_index + 1, layer_cycles));
        end
      end
    end
    pass_open = 1'b0;
    if (hold_until_stall) begin
      hold_until_stall = 1'b0;
      l2_hold = 1'b0;
    end
    if ((flags & HOLD_CREDITS_AFTER_END) != 0) l2_hold = 1'b1;
    if ((flags & OFFER_AFTER_END) != 0) begin
      tri_valid = 1'b1;
      tri_data = triangle_mem[first][255:0];
      gclk_cycles(48);
    end
    tri_valid = 1'b0;
    tri_data = junk_word();
  endtask

  // The feeder runs in its own process, so that a test can work on the register port meanwhile.
  int feed_pass_index = 0;
  bit feed_busy = 1'b0;

  initial begin : triangle_feeder
    forever begin
      wait (feed_busy);
      feed_pass(feed_pass_index);
      feed_busy = 1'b0;
    end
  end

  task automatic feed_start(input int pass_index);
    feed_pass_index = pass_index;
    feed_busy = 1'b1;
  endtask

  task automatic feed_wait();
    wait (!feed_busy);
  endtask

  // PASSES
  // Only the workload reads the setup back, since those reads lie inside its power window. The scoreboard sees a wrong
  // setup in every other run, and the register run checks the read path.
  bit setup_read_back = 1'b0;

  task automatic setup_pass(input int pass_index);
    reg_write(TARGET_WIDTH, field(pass_index, F_WIDTH));
    reg_write(TARGET_HEIGHT, field(pass_index, F_HEIGHT));
    reg_write(LIST_BASE, field(pass_index, F_LIST_BASE));
    reg_write(LIST_STRIDE, field(pass_index, F_LIST_STRIDE));
    reg_write(DESC_BASE, field(pass_index, F_DESC_BASE));
    if (setup_read_back) begin
      reg_check(TARGET_WIDTH, field(pass_index, F_WIDTH) & 32'h1FFF);
      reg_check(LIST_BASE, field(pass_index, F_LIST_BASE) & 32'hFFFF_FFF0);
      reg_check(LIST_STRIDE, field(pass_index, F_LIST_STRIDE) & 32'hF);
    end
  endtask

  task automatic start_pass(input int pass_index, input bit expect_err = 1'b0);
    board_load(pass_index);
    l2_pool = field(pass_index, F_CREDIT_POOL);
    l2_percent = field(pass_index, F_CREDIT_PERCENT);
    hold_until_stall = (field(pass_index, F_FLAGS) & HOLD_CREDITS_UNTIL_STALL) != 0;
    l2_hold = hold_until_stall;
    feed_abort = 1'b0;
    pass_accepted = 0;
    pass_open = 1'b1;
    pass_started_once = 1'b1;
    pass_running = 1'b1;
    last_progress = cycle;
    start_cycle = -1;
    start_watch = !expect_err;
    reg_write(CONTROL, START_PASS, expect_err);
  endtask

  task automatic wait_board(input int limit_cycles);
    int waited = 0;
    while (!board_complete()) begin
      gclk_cycles(1);
      waited++;
      if (waited > limit_cycles) begin
        mismatch($sformatf("pass %0d incomplete: %0d of %0d records and %0d of %0d descriptors",
                           board_pass, records_seen, records_expected, descriptors_seen, descriptors_expected));
        return;
      end
    end
  endtask

  task automatic finish_pass(input int pass_index, input logic [31:0] extra_status = '0);
    logic [31:0] status;
    wait_board(2000000);
    wait_status(PASS_DONE | BUSY, PASS_DONE, 200, status);
    if ((status & PASS_BITS) !== (field(pass_index, F_STATUS) | extra_status)) begin
      mismatch($sformatf("pass %0d: STATUS %h, expected %h under mask %h", pass_index, status,
                         field(pass_index, F_STATUS) | extra_status, PASS_BITS));
    end
    reg_check(DROP_COUNT, field(pass_index, F_DROP_COUNT));
    pass_running = 1'b0;
    l2_pool = CREDIT_MAX;
    l2_percent = 100;
    l2_hold = 1'b0;
    gclk_cycles(20);
  endtask

  // The L2 has stopped granting, and the block must use every credit it holds before it stalls.
  // Triangles may still be walked while no write leaves, so only a long quiet spell counts as a stall.
  task automatic audit_credits(input int expected);
    longint quiet_since;
    longint writes;
    writes = l2_writes;
    quiet_since = cycle;
    while (l2_held != 0 && cycle - quiet_since < 5000) begin
      gclk_cycles(1);
      if (l2_writes != writes) begin
        writes = l2_writes;
        quiet_since = cycle;
      end
    end
    if (l2_held != 0) begin
      mismatch($sformatf("the block stopped writing with %0d of %0d credits unused", l2_held, expected));
    end
  endtask

  task automatic run_pass(input int pass_index);
    bit audit;
    int credits;
    audit = (field(pass_index, F_FLAGS) & CREDIT_AUDIT) != 0;
    $display("%0.3f ns: pass %0d, %0d words, %0d records, %0d descriptors", $realtime, pass_index,
             field(pass_index, F_TRIANGLE_COUNT), field(pass_index, F_RECORD_COUNT), field(pass_index, F_DESCRIPTOR_COUNT));
    setup_pass(pass_index);
    if (audit) begin
      gclk_cycles(100);
      credits = l2_held;
      if (credits != CREDIT_MAX) mismatch($sformatf("L2 holds %0d credits at idle", credits));
      l2_budget = 0;
    end
    start_pass(pass_index);
    feed_start(pass_index);
    if (audit) begin
      audit_credits(credits);
      l2_budget = -1;
    end
    feed_wait();
    if (l2_hold) begin
      gclk_cycles(200);
      l2_hold = 1'b0;
    end
    finish_pass(pass_index);
  endtask

  // RESETS
  task automatic wait_link_up();
    int waited = 0;
    while (l2_link_up !== 1'b1) begin
      gclk_cycles(1);
      waited++;
      if (waited > 300) begin
        mismatch("l2_link_up stays low");
        return;
      end
    end
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    gclk_cycles(4);
    checks_on = 1'b1;
    gclk_cycles(16);
    cfg_cycles(2);
    cfg_rst_n = 1'b1;
    gclk_cycles(1);
    rst_n = 1'b1;
    wait_link_up();
    cfg_cycles(2);
  endtask

  // A gclk reset in mid-traffic cuts the pass: the records seen so far must be a prefix of each bin's list.
  task automatic cut_pass_with_reset(input int hold_cycles);
    feed_abort = 1'b1;
    gclk_cycles(1);
    rst_n = 1'b0;
    pass_open = 1'b0;
    pass_running = 1'b0;
    gclk_cycles(2);
    board_pass = -1;
    gclk_cycles(hold_cycles);
    rst_n = 1'b1;
  endtask

  task automatic check_reset_values();
    reg_check(CONTROL, 0);
    reg_check(STATUS, 0);
    reg_check(TARGET_WIDTH, 0);
    reg_check(TARGET_HEIGHT, 0);
    reg_check(LIST_BASE, 0);
    reg_check(LIST_STRIDE, 0);
    reg_check(DESC_BASE, 0);
    reg_check(DROP_COUNT, 0);
  endtask

  task automatic check_setup_kept(input int pass_index);
    reg_check(TARGET_WIDTH, field(pass_index, F_WIDTH) & 32'h1FFF);
    reg_check(TARGET_HEIGHT, field(pass_index, F_HEIGHT) & 32'h1FFF);
    reg_check(LIST_BASE, field(pass_index, F_LIST_BASE) & 32'hFFFF_FFF0);
    reg_check(LIST_STRIDE, field(pass_index, F_LIST_STRIDE) & 32'hF);
    reg_check(DESC_BASE, field(pass_index, F_DESC_BASE) & 32'hFFFF_FFF0);
  endtask

  task automatic expect_quiet(input int count);
    int writes;
    writes = int'(l2_writes);
    gclk_cycles(count);
    if (int'(l2_writes) != writes) mismatch("L2 writes while the block should be idle");
  endtask

  // TESTS
  task automatic test_workload();
    setup_read_back = 1'b1;
    power_on_reset();
    for (int p = 0; p < pass_count; p++) run_pass(p);
    if (layer_cycles == 0) mismatch("the sliver layer was not measured");
    $display("FIGURE triangles_per_kcycle %0d", $rtoi(rate_min));
    $display("FIGURE sliver_layer_cycles %0d", layer_cycles);
    $display("FIGURE workload_start_ns %0d", $rtoi(window_start_ns));
    $display("FIGURE workload_end_ns %0d", $rtoi(window_end_ns));
  endtask

  task automatic test_latency();
    power_on_reset();
    for (int p = 0; p < pass_count; p++) run_pass(p);
    if (latency_samples < field(0, F_RECORD_COUNT)) mismatch($sformatf("only %0d latency samples", latency_samples));
    if (latency_max > LATENCY_LIMIT) mismatch($sformatf("flush latency %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
    $display("FIGURE flush_latency_cycles %0d", latency_max);
  endtask

  task automatic test_passes();
    power_on_reset();
    if (test_name == "random") cfg_linger_max = 4;
    for (int p = 0; p < pass_count; p++) begin
      run_pass(p);
      gclk_cycles($urandom_range(40));
    end
  endtask

  // A request raised while the gclk domain is still held in reset must wait for it, then be served once.
  // The domain leaves reset one gclk edge before l2_link_up rises, which dates the exit.
  task automatic request_in_reset_hold();
    longint released;          // first gclk edge with rst_n high
    longint raised;            // gclk edges before cfg_req rose
    longint raise_edge;        // cfg_clk edges before cfg_req rose
    longint exit_cycle;        // gclk edge that took the domain out of reset
    longint edge_cycles [$];   // gclk edges before each cfg_clk edge of the wait
    longint edge_numbers [$];
    longint first_after_exit;
    int waited = 0;
    bit acked = 1'b0;
    $display("%0.3f ns: request raised in the reset hold", $realtime);
    gclk_cycles(20);
    rst_n = 1'b0;
    gclk_cycles(4);
    rst_n = 1'b1;
    released = cycle + 1;
    gclk_cycles(10);
    cfg_cycles(1);
    raised = cycle;
    raise_edge = cfg_edge;
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = TARGET_WIDTH;
    cfg_wdata = 32'h0000_0ABC;

    // wait for the acknowledge
    while (waited <= 400) begin
      @(posedge cfg_clk);
      edge_cycles.push_back(cycle);
      edge_numbers.push_back(cfg_edge);
      @(negedge cfg_clk);
      if (cfg_ack === 1'b1) begin
        acked = 1'b1;
        break;
      end
      waited++;
    end
    if (!acked) begin
      mismatch("request raised in the reset hold: no cfg_ack within 400 cfg_clk cycles");
      return;
    end
    exit_cycle = link_up_edge - 1;
    if (link_up_edge == 0) begin
      mismatch("request raised in the reset hold: cfg_ack rose before the gclk domain left reset (l2_link_up low)");
    end else if (raised >= exit_cycle) begin
      mismatch($sformatf("request raised on gclk edge %0d after rst_n rose, not inside the hold that ended on edge %0d",
                         raised - released + 1, exit_cycle - released + 1));
    end else if (edge_cycles[$] < exit_cycle) begin
      mismatch($sformatf("request raised in the reset hold: cfg_ack rose %0d gclk edges before the domain left reset",
                         exit_cycle - edge_cycles[$]));
    end
    if (cfg_err !== 1'b0) mismatch($sformatf("request raised in the reset hold: cfg_err %b", cfg_err));
    if (link_up_edge != 0) begin
      first_after_exit = edge_numbers[$];
      foreach (edge_cycles[i]) begin
        if (edge_cycles[i] >= exit_cycle) begin
          first_after_exit = edge_numbers[i];
          break;
        end
      end
      $display("%0.3f ns: request raised %0d gclk edges after rst_n rose, domain out of reset on the %0d.", $realtime,
               raised - released + 1, exit_cycle - released + 1);
      $display("%0.3f ns: cfg_ack on the %0d. cfg_clk edge after the request, the %0d. after the domain left reset",
               $realtime, edge_numbers[$] - raise_edge, edge_numbers[$] - first_after_exit + 1);
    end

    // exactly one acknowledge, without an error
    cfg_cycles(1);
    if (cfg_ack !== 1'b1 || cfg_err !== 1'b0) begin
      mismatch($sformatf("request raised in the reset hold: cfg_ack %b cfg_err %b while cfg_req is high", cfg_ack, cfg_err));
    end
    cfg_drop(400);
    for (int i = 0; i < 8; i++) begin
      @(negedge cfg_clk);
      if (cfg_ack !== 1'b0) mismatch("request raised in the reset hold: a second cfg_ack");
    end
    #(cfg_period_ns / 4.0);

    // the write acted, and the port goes on working
    reg_check(TARGET_WIDTH, 32'h0000_0ABC);
    reg_check(STATUS, 0);
    reg_write(LIST_BASE, 32'h1234_5670);
    reg_check(LIST_BASE, 32'h1234_5670);
    reg_check(TARGET_HEIGHT, 0);
  endtask

  task automatic test_resets();
    logic [31:0] rdata;
    logic err;
    logic [31:0] status;
    int writes;
    real phases [5] = '{0.05, 0.3, 0.5, 0.7, 0.95};
    power_on_reset();

    // rst_n alone in mid-traffic, then an access in the first cycle after it
    $display("%0.3f ns: rst_n in mid-traffic", $realtime);
    setup_pass(0);
    start_pass(0);
    feed_start(0);
    wait ((pass_accepted >= 300 && records_seen >= 20) || !pass_open);
    if (!pass_open) mismatch("pass 0 ended before its reset");
    cut_pass_with_reset(6);
    feed_wait();
    offer_forever(triangle_mem[field(1, F_TRIANGLE_FIRST)][255:0]);
    reg_check(TARGET_WIDTH, 0);
    check_reset_values();
    offer_none();
    run_pass(1);

    // cfg_rst_n alone in mid-traffic: the pass runs on and the registers keep their values
    $display("%0.3f ns: cfg_rst_n in mid-traffic", $realtime);
    setup_pass(2);
    start_pass(2);
    feed_start(2);
    wait (pass_accepted >= 200 || !pass_open);
    cfg_raise(1'b0, LIST_BASE, 32'h0);
    cfg_cycles(1);
    cfg_rst_n = 1'b0;
    cfg_cycles(4);
    cfg_rst_n = 1'b1;
    cfg_wait_ack(rdata, err, 400);
    if (err !== 1'b0 || rdata !== (field(2, F_LIST_BASE) & 32'hFFFF_FFF0)) begin
      mismatch($sformatf("read held across cfg_rst_n: data %h err %b", rdata, err));
    end
    cfg_drop(400);
    cfg_cycles(3);
    cfg_rst_n = 1'b0;
    cfg_cycles(2);
    cfg_rst_n = 1'b1;
    reg_check(TARGET_WIDTH, field(2, F_WIDTH) & 32'h1FFF);
    reg_check(STATUS, BUSY, BUSY);
    feed_wait();
    finish_pass(2);
    check_setup_kept(2);

    // a read held across the release of cfg_rst_n, released at three phases of cfg_clk
    $display("%0.3f ns: request held across the release of cfg_rst_n", $realtime);
    for (int k = 0; k < 3; k++) begin
      longint released;
      cfg_cycles(1);
      cfg_rst_n = 1'b0;
      cfg_cycles(2);
      cfg_req = 1'b1;
      cfg_write = 1'b0;
      cfg_addr = TARGET_WIDTH;
      cfg_wdata = $urandom;
      cfg_cycles(1 + k);
      #(cfg_period_ns * 0.2 * k);
      released = cfg_edge;
      cfg_rst_n = 1'b1;
      cfg_wait_ack(rdata, err, 400);
      if (ack_edge - released != CFG_RELEASE_EDGES + 1 + ACK_EDGES) begin
        mismatch($sformatf("request held across cfg_rst_n: cfg_ack rose on the %0d. cfg_clk edge after the release, not the %0d.",
                           ack_edge - released, CFG_RELEASE_EDGES + 1 + ACK_EDGES));
      end
      if (err !== 1'b0 || rdata !== (field(2, F_WIDTH) & 32'h1FFF)) begin
        mismatch($sformatf("request held across cfg_rst_n: data %h err %b", rdata, err));
      end
      cfg_drop(400);
    end

    // one-cycle rst_n pulse during a register transfer, write and read
    $display("%0.3f ns: one-cycle rst_n pulses during transfers", $realtime);
    for (int k = 0; k < 2; k++) begin
      reg_write(TARGET_HEIGHT, 32'h0123);
      cfg_raise(k == 0, TARGET_WIDTH, 32'h0456);
      gclk_cycles(1);
      rst_n = 1'b0;
      gclk_cycles(1);
      rst_n = 1'b1;
      cfg_wait_ack(rdata, err, 400);
      if (err !== 1'b1) mismatch($sformatf("transfer cut by a one-cycle rst_n pulse ended with cfg_err %b", err));
      cfg_drop(400);
      reg_check(TARGET_HEIGHT, 0);
      reg_write(TARGET_WIDTH, 32'h0077);
      reg_check(TARGET_WIDTH, 32'h0077);
      wait_link_up();
    end

    // a request raised while the gclk domain is held in reset
    request_in_reset_hold();

    // rst_n inside the acknowledge window of START_PASS: the pass must not start again
    $display("%0.3f ns: rst_n in the acknowledge window of START_PASS", $realtime);
    setup_pass(3);
    board_pass = -1;
    pass_open = 1'b1;
    cfg_raise(1'b1, CONTROL, START_PASS);
    cfg_wait_ack(rdata, err, 400);
    if (err !== 1'b0) mismatch("START_PASS refused before the reset");
    gclk_cycles(1);
    rst_n = 1'b0;
    pass_open = 1'b0;
    gclk_cycles(3);
    rst_n = 1'b1;
    begin
      int waited = 0;
      while (!(cfg_ack === 1'b1 && cfg_err === 1'b1) && waited < 200) begin
        @(negedge cfg_clk);
        waited++;
      end
      if (waited >= 200) mismatch("START_PASS cut by rst_n: cfg_err never seen");
    end
    cfg_drop(400);
    offer_forever(triangle_mem[field(3, F_TRIANGLE_FIRST)][255:0]);
    expect_quiet(600);
    reg_check(STATUS, 0, BUSY | PASS_DONE);
    reg_check(DESC_BASE, 0);
    offer_none();

    // rst_n released at several gclk phases; the L2 grants 32 credits and the block must use them all
    for (int k = 0; k < 5; k++) begin
      $display("%0.3f ns: rst_n released %0.2f of a period after the edge", $realtime, phases[k]);
      gclk_cycles(1);
      rst_n = 1'b0;
      gclk_cycles(8);
      @(posedge gclk);
      #(gclk_period_ns * phases[k]);
      rst_n = 1'b1;
      l2_budget = CREDIT_MAX;
      wait_link_up();
      gclk_cycles(1);
      setup_pass(4 + k);
      start_pass(4 + k);
      feed_start(4 + k);
      audit_credits(CREDIT_MAX);
      feed_wait();
      if (l2_budget != 0 || records_seen + descriptors_seen != CREDIT_MAX) begin
        mismatch($sformatf("after release at %0.2f: %0d writes with 32 credits granted, %0d left unused",
                           phases[k], records_seen + descriptors_seen, l2_held));
      end
      l2_budget = -1;
      finish_pass(4 + k);
    end

    // a pass after all of it
    run_pass(9);
  endtask

  task automatic test_registers();
    logic [31:0] status;
    logic [31:0] value;
    power_on_reset();
    cfg_linger_max = 6;
    check_reset_values();

    // unmapped indices
    reg_check(6'h08, 0, '1, 1'b1);
    reg_check(6'h3F, 0, '1, 1'b1);
    reg_write(6'h08, 32'hFFFF_FFFF, 1'b1);
    reg_write(6'h2A, 32'hFFFF_FFFF, 1'b1);
    check_reset_values();

    // writable bits
    reg_write(TARGET_WIDTH, 32'hFFFF_FFFF);
    reg_write(TARGET_HEIGHT, 32'hFFFF_FFFF);
    reg_write(LIST_BASE, 32'hFFFF_FFFF);
    reg_write(LIST_STRIDE, 32'hFFFF_FFFF);
    reg_write(DESC_BASE, 32'hFFFF_FFFF);
    reg_check(TARGET_WIDTH, 32'h1FFF);
    reg_check(TARGET_HEIGHT, 32'h1FFF);
    reg_check(LIST_BASE, 32'hFFFF_FFF0);
    reg_check(LIST_STRIDE, 32'hF);
    reg_check(DESC_BASE, 32'hFFFF_FFF0);
    for (int i = 0; i < 2; i++) begin
      value = $urandom;
      reg_write(TARGET_WIDTH, value);
      reg_write(LIST_BASE, ~value);
      reg_write(DESC_BASE, value);
      reg_write(TARGET_HEIGHT, ~value);
      reg_write(LIST_STRIDE, value);
      reg_check(TARGET_WIDTH, value & 32'h1FFF);
      reg_check(TARGET_HEIGHT, ~value & 32'h1FFF);
      reg_check(LIST_BASE, ~value & 32'hFFFF_FFF0);
      reg_check(DESC_BASE, value & 32'hFFFF_FFF0);
      reg_check(LIST_STRIDE, value & 32'hF);
    end
    reg_check(CONTROL, 0);
    reg_check(STATUS, 0);
    reg_check(DROP_COUNT, 0);

    // both start bits while idle
    reg_write(CONTROL, START_PASS | START_BIST, 1'b1);
    reg_check(STATUS, ERR_START);
    expect_quiet(300);
    reg_check(STATUS, ERR_START);

    // W1C
    reg_write(STATUS, 32'hFFFF_FF81);
    reg_check(STATUS, ERR_START);
    reg_write(STATUS, ERR_START);
    reg_check(STATUS, 0);

    // starts and setup writes while busy, the last ones during the drain
    setup_pass(0);
    cfg_linger_min = 24;
    start_pass(0);
    cfg_linger_min = 0;
    reg_check(STATUS, BUSY, PASS_BITS);
    reg_write(CONTROL, START_PASS, 1'b1);
    reg_write(CONTROL, START_BIST, 1'b1);
    reg_write(TARGET_WIDTH, 32'h0100, 1'b1);
    reg_check(STATUS, BUSY | ERR_START | ERR_SETUP, PASS_BITS);
    reg_write(STATUS, ERR_START | ERR_SETUP);
    feed_start(0);
    feed_wait();
    if (!l2_hold) mismatch("credits not withheld for the drain");
    gclk_cycles(100);
    reg_write(TARGET_WIDTH, 32'h0080, 1'b1);
    reg_write(TARGET_HEIGHT, 32'h0080, 1'b1);
    reg_write(LIST_BASE, 32'h0, 1'b1);
    reg_write(LIST_STRIDE, 32'h1, 1'b1);
    reg_write(DESC_BASE, 32'h0, 1'b1);
    reg_write(CONTROL, START_PASS, 1'b1);
    reg_check(STATUS, BUSY | ERR_START | ERR_SETUP, PASS_BITS);
    check_setup_kept(0);
    reg_write(STATUS, ERR_START | ERR_SETUP | BUSY);
    reg_check(STATUS, BUSY, PASS_BITS);
    l2_hold = 1'b0;
    finish_pass(0);

    // PASS_DONE clears alone by W1C
    reg_write(STATUS, PASS_DONE);
    reg_check(STATUS, 0, PASS_BITS);

    // a credit beyond 32 is dropped and sets ERR_CREDIT
    gclk_cycles(100);
    if (l2_held != CREDIT_MAX) mismatch($sformatf("L2 holds %0d credits at idle", l2_held));
    l2_extra = 3;
    gclk_cycles(6);
    reg_check(STATUS, ERR_CREDIT, PASS_BITS);
    reg_write(STATUS, ERR_CREDIT);
    reg_check(STATUS, 0, PASS_BITS);

    // an overflowing pass, then START_PASS clears PASS_DONE, OVERFLOW and DROP_COUNT
    run_pass(1);
    reg_write(LIST_STRIDE, 32'hF);
    reg_check(LIST_STRIDE, 32'hF);
    setup_pass(2);
    start_pass(2);
    reg_check(STATUS, BUSY, PASS_BITS);
    reg_check(DROP_COUNT, 0);
    feed_start(2);
    feed_wait();
    finish_pass(2);

    // an empty target ends its pass with nothing written
    run_pass(3);
    run_pass(4);
  endtask

  task automatic test_bist();
    logic [31:0] status;
    power_on_reset();
    reg_write(TARGET_WIDTH, 32'h0123);
    for (int round = 0; round < 2; round++) begin
      reg_write(CONTROL, START_BIST);
      reg_check(STATUS, BUSY, BUSY | BIST_DONE | BIST_FAIL);
      reg_write(CONTROL, START_PASS, 1'b1);
      reg_write(CONTROL, START_BIST, 1'b1);
      reg_write(TARGET_WIDTH, 32'h0456, 1'b1);
      wait_status(BUSY | BIST_DONE, BIST_DONE, 2000, status);
      if ((status & BIST_FAIL) !== 0) mismatch($sformatf("BIST fail bits %h", status[19:8]));
      if ((status & (ERR_START | ERR_SETUP)) !== (ERR_START | ERR_SETUP)) mismatch($sformatf("STATUS %h after refused starts", status));
      if (round == 0) reg_check(TARGET_WIDTH, 32'h0123);
      reg_write(STATUS, ERR_START | ERR_SETUP);
      reg_check(STATUS, BIST_DONE, ~PASS_DONE);
      run_pass(round);
    end
    reg_write(STATUS, BIST_DONE);
    reg_check(STATUS, PASS_DONE);
  endtask

  // Each group shifts on every fourth tclk edge, so filling the longest chain (1,080 flops) with random
  // data takes 4,320 edges. Power is measured over a window of one more full chain length.
  localparam int SHIFT_START_EDGES = 128;
  localparam int SHIFT_FILL_EDGES = 4400;
  localparam int SHIFT_WINDOW_EDGES = 4400;
  localparam int SHIFT_RESTART_EDGES [2] = '{129, 128};
  localparam int SHIFT_RESET_PERIOD = 67;
  localparam int SHIFT_REPORT_MAX = 8;

  // SHIFT GROUP CHECK
  // An output bit can change only on the edges of the group that holds its register. For every bit the
  // check keeps the phases (edge number minus one, mod 4) of the edges that changed it.
  localparam int OUTPUT_BITS = 209;
  localparam int SCAN_OUT_FIRST = 193;

  bit shift_watch = 1'b0;
  int shift_edge = 0;                              // tclk edges in this stretch of shift
  logic [OUTPUT_BITS-1:0] shift_last;
  bit [3:0] shift_phases [OUTPUT_BITS];
  bit [3:0] start_phases [OUTPUT_BITS];            // from power-up
  bit [3:0] fill_phases [OUTPUT_BITS];             // from the fill and window
  int shift_changes [4];                           // output bit changes by phase
  int shift_faults = 0;

  function automatic logic [OUTPUT_BITS-1:0] output_word();
    return {scan_out, cfg_rdata, cfg_err, cfg_ack, l2_link_up, l2_wr_data, l2_wr_addr, l2_wr_valid, tri_ready};
  endfunction

  function automatic string output_name(input int index);
    if (index == 0) return "tri_ready";
    if (index == 1) return "l2_wr_valid";
    if (index < 30) return $sformatf("l2_wr_addr[%0d]", index + 2);
    if (index < 158) return $sformatf("l2_wr_data[%0d]", index - 30);
    if (index == 158) return "l2_link_up";
    if (index == 159) return "cfg_ack";
    if (index == 160) return "cfg_err";
    if (index < SCAN_OUT_FIRST) return $sformatf("cfg_rdata[%0d]", index - 161);
    return $sformatf("scan_out[%0d]", index - SCAN_OUT_FIRST);
  endfunction

  function automatic int phase_of(input bit [3:0] phases);
    for (int p = 0; p < 4; p++) if (phases[p]) return p;
    return -1;
  endfunction

  // The first values are read an eighth of a period after the inputs move, because in the netlist
  // scan_out is gated by test_mode, which rises in the same time step as the first stretch begins.
  task automatic shift_begin();
    #(tclk_period_ns / 8.0);
    shift_edge = 0;
    shift_last = output_word();
    for (int i = 0; i < OUTPUT_BITS; i++) shift_phases[i] = '0;
    for (int p = 0; p < 4; p++) shift_changes[p] = 0;
    shift_faults = 0;
    shift_watch = 1'b1;
  endtask

  // Called a quarter period after each tclk edge, before the inputs move.
  function automatic void shift_sample();
    logic [OUTPUT_BITS-1:0] now;
    int phase;
    now = output_word();
    phase = shift_edge % 4;
    shift_edge++;
    for (int i = 0; i < OUTPUT_BITS; i++) begin
      if (now[i] !== shift_last[i]) begin
        shift_phases[i][phase] = 1'b1;
        shift_changes[phase]++;
      end
    end
    shift_last = now;
  endfunction

  function automatic void shift_fault(input string stretch, input string text);
    shift_faults++;
    if (shift_faults <= SHIFT_REPORT_MAX) mismatch($sformatf("shift %s: %s", stretch, text));
  endfunction

  // No output bit may change on two phases, since each edge shifts exactly one group, and a group that
  // never shifts leaves its phase without a change. Where the chains are stitched, scan_out moves on all
  // four phases. The RTL and the synthesized netlist tie scan_out low and hold output registers in two
  // groups alone, so there the fill must change outputs on two phases and every other stretch on one.
  // After an edge with scan_en low group 0 shifts first: scan_out[k] may then change on phase k/4 alone,
  // and every bit on the phase that it had in the fill.
  function automatic void shift_judge(input string stretch, input bit ordered, input bit fill);
    bit [3:0] seen = '0;
    bit chains = 1'b0;
    int changed_bits = 0;
    int needed;
    shift_watch = 1'b0;
    for (int i = 0; i < OUTPUT_BITS; i++) begin
      seen |= shift_phases[i];
      if (shift_phases[i] != '0) changed_bits++;
      if (i >= SCAN_OUT_FIRST && shift_phases[i] != '0) chains = 1'b1;
      if ($countones(shift_phases[i]) > 1) begin
        shift_fault(stretch, $sformatf("%s changed on phases %b", output_name(i), shift_phases[i]));
      end else if (ordered && i >= SCAN_OUT_FIRST && shift_phases[i] != '0
                   && phase_of(shift_phases[i]) != (i - SCAN_OUT_FIRST) / 4) begin
        shift_fault(stretch, $sformatf("%s changed on phase %0d, outside its group %0d", output_name(i),
                                       phase_of(shift_phases[i]), (i - SCAN_OUT_FIRST) / 4));
      end else if (ordered && !fill && shift_phases[i] != '0 && fill_phases[i] != '0
                   && shift_phases[i] != fill_phases[i]) begin
        shift_fault(stretch, $sformatf("%s changed on phase %0d, and on phase %0d in the fill", output_name(i),
                                       phase_of(shift_phases[i]), phase_of(fill_phases[i])));
      end
    end
    needed = chains ? 4 : (fill ? 2 : 1);
    if ($countones(seen) < needed) begin
      shift_fault(stretch, $sformatf("outputs changed on phases %b, fewer than %0d", seen, needed));
    end
    if (!ordered) start_phases = shift_phases;
    if (fill) begin
      fill_phases = shift_phases;
      shift_compare_start();
    end
    if (shift_faults > SHIFT_REPORT_MAX) mismatch($sformatf("shift %s: %0d faults in all", stretch, shift_faults));
    $display("%0.3f ns: shift %s, %0d edges, %0d output bits changed, changes by phase %0d %0d %0d %0d", $realtime,
             stretch, shift_edge, changed_bits, shift_changes[0], shift_changes[1], shift_changes[2], shift_changes[3]);
  endfunction

  // From power-up the first edge may shift any group, but the groups follow in the order of the fill, so
  // every bit that changed in both stretches is the same number of phases away from its fill phase.
  function automatic void shift_compare_start();
    int rotation = -1;
    int step;
    for (int i = 0; i < OUTPUT_BITS; i++) begin
      if ($countones(start_phases[i]) == 1 && $countones(fill_phases[i]) == 1) begin
        step = (phase_of(fill_phases[i]) - phase_of(start_phases[i]) + 4) % 4;
        if (rotation < 0) rotation = step;
        else if (step != rotation) shift_fault("from power-up", $sformatf("%s is %0d phases from its fill phase, not %0d",
                                                                          output_name(i), step, rotation));
      end
    end
  endfunction

  // Outside the power window cfg_req stays high and rst_n falls for four edges in every 67, so that
  // l2_link_up and cfg_ack show their groups in the RTL, where little else reaches an output in shift.
  // The period is not a multiple of four, so the pulse meets every phase of the handshake.
  task automatic shift_random(input int edges, input bit stir);
    for (int i = 0; i < edges; i++) begin
      tclk_cycles(1);
      if (shift_watch) shift_sample();
      scan_in = 16'($urandom);
      tri_valid = 1'($urandom);
      tri_data = junk_word();
      if (stir) begin
        rst_n = i % SHIFT_RESET_PERIOD < SHIFT_RESET_PERIOD - 4;
        cfg_req = 1'b1;
      end
    end
    rst_n = 1'b1;
    cfg_req = 1'b0;
  endtask

  // One tclk edge with scan_en low, which selects group 0 for the next edge.
  task automatic shift_restart();
    scan_en = 1'b0;
    tclk_cycles(1);
    scan_en = 1'b1;
  endtask

  task automatic test_shift();
    real window_start_ns;
    real window_end_ns;
    power_on_reset();

    // scan_en rises before the first tclk edge, so the shift phase starts from its power-up state
    $display("%0.3f ns: shift", $realtime);
    gclk_cycles(1);
    tclk_period_ns = 2.5;
    test_mode = 1'b1;
    scan_en = 1'b1;
    shift_begin();
    tclk_running = 1'b1;
    shift_random(SHIFT_START_EDGES, 1'b1);
    shift_judge("from power-up", 1'b0, 1'b0);

    shift_restart();
    shift_begin();
    shift_random(SHIFT_FILL_EDGES, 1'b1);
    window_start_ns = $realtime;
    shift_random(SHIFT_WINDOW_EDGES, 1'b0);
    window_end_ns = $realtime;
    shift_judge("fill", 1'b1, 1'b1);
    $display("FIGURE shift_window_start_ns %0d", $rtoi(window_start_ns));
    $display("FIGURE shift_window_end_ns %0d", $rtoi(window_end_ns));

    // The first restart is not a multiple of four edges long, so a phase that kept its value or moved on
    // over the edge with scan_en low would start the second at another group.
    for (int r = 0; r < 2; r++) begin
      shift_restart();
      shift_begin();
      shift_random(SHIFT_RESTART_EDGES[r], 1'b1);
      shift_judge($sformatf("restart %0d", r + 1), 1'b1, 1'b0);
    end

    $display("%0.3f ns: capture", $realtime);
    scan_en = 1'b0;
    tclk_cycles(1);
    tclk_running = 1'b0;
    #10;
    tclk_period_ns = 10.0;
    tclk_running = 1'b1;
    tclk_cycles(16);
    tclk_running = 1'b0;
    #10;
    tri_valid = 1'b0;
    scan_in = '0;
    checks_on = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    gclk_cycles(4);
    test_mode = 1'b0;
    $display("%0.3f ns: function", $realtime);
    power_on_reset();
    check_reset_values();
    for (int p = 0; p < pass_count; p++) run_pass(p);
  endtask

  // SATURATION RUN
  // Counts from a cleared bin would take about 131,000 triangles to fill. The register-file model therefore
  // stores bin 575's counts from +replay_preload at the first three passes' clear of the replay words, and
  // the last batches come through the triangle port.
  localparam int BATCH_COUNT_MAX = 32767;
  localparam int PRIM_COUNT_MAX = 131071;
  localparam int FULL_FX = 31;               // bin 575: bank 7, replay macro 3, word 71, half 1
  localparam int FULL_FY = 17;
  localparam int PARTNER_FX = 30;            // bin 574: half 0 of the same word
  localparam int RUN_IN_BATCHES = 8;
  localparam int SATURATION_STRIDE = 2;
  localparam int SATURATION_PASSES = 4;
  localparam int PRELOAD_PASSES = 3;
  localparam int TRIAL_LEAD_EDGES = 4;       // cfg_clk edges from planning a trial to the edge that takes its access
  localparam int SWEEP_FIRST = -16;          // offsets of the last triangle from that edge, in gclk edges
  localparam int SWEEP_LAST = 0;
  localparam int SETTLE_CYCLES = 40;

  // +port_fill brings the first pass's bin to its count through the triangle port instead, from a preload of 0.
  // That takes about 30 s on the RTL and is left out of the sign-off's runs.
  bit port_fill = 1'b0;

  // Bench copy of the bin counts, written from the specification
  int model_batches [BINS];
  int model_prims [BINS];
  int model_open [BINS];
  logic [63:0] model_slots [BINS];
  int model_drops = 0;
  logic [15:0] prim_next = '0;

  function automatic int bank_of(input int fx, input int fy);
    return 4 * (fy % 2) + ((fx + fy / 2) % 4);
  endfunction

  function automatic int bank_address(input int fx, input int fy);
    return 8 * (fy / 2) + fx / 4;
  endfunction

  function automatic void set_field(input int pass_index, input int index, input logic [31:0] value);
    pass_mem[1 + pass_index * PASS_WORDS + index] = value;
  endfunction

  function automatic void saturation_case();
    pass_mem[0] = SATURATION_PASSES;
    pass_count = SATURATION_PASSES;
    for (int p = 0; p < SATURATION_PASSES; p++) begin
      set_field(p, F_WIDTH, 4096);
      set_field(p, F_HEIGHT, 2304);
      set_field(p, F_LIST_BASE, 32'h0100_0000 + 32'(p) * 32'h0010_0000);
      set_field(p, F_LIST_STRIDE, SATURATION_STRIDE);
      set_field(p, F_DESC_BASE, 32'h0200_0000 + 32'(p) * 32'h0001_0000);
      set_field(p, F_RECORD_FIRST, 64 * p);
      set_field(p, F_RECORD_COUNT, 0);
      set_field(p, F_DESCRIPTOR_FIRST, BINS * p);
      set_field(p, F_DESCRIPTOR_COUNT, BINS);
      set_field(p, F_DROP_COUNT, 0);
      set_field(p, F_STATUS, PASS_DONE);
      set_field(p, F_CREDIT_POOL, CREDIT_MAX);
      set_field(p, F_CREDIT_PERCENT, 100);
      set_field(p, F_FLAGS, 0);
    end
  endfunction

  function automatic void model_clear();
    for (int b = 0; b < BINS; b++) begin
      model_batches[b] = 0;
      model_prims[b] = 0;
      model_open[b] = 0;
      model_slots[b] = '0;
    end
    model_drops = 0;
  endfunction

  // A record is expected from the moment its batch is complete, well before it can leave.
  function automatic void board_expect_record(input int bin, input logic [27:0] address, input logic [127:0] data);
    int index;
    index = field(board_pass, F_RECORD_FIRST) + records_expected;
    record_mem[index] = {4'd0, address, data};
    if (bin_count[bin] == 0) bin_first[bin] = index;
    else if (bin_first[bin] + bin_count[bin] != index) mismatch($sformatf("records of bin %0d not together", bin));
    bin_count[bin]++;
    records_expected++;
  endfunction

  function automatic void model_append(input int bin, input logic [15:0] prim);
    logic [27:0] address;
    model_slots[bin][16 * model_open[bin] +: 16] = prim;
    model_open[bin]++;
    if (model_open[bin] == 4) begin
      if (model_batches[bin] >= (1 << SATURATION_STRIDE)) begin
        model_drops++;
      end else begin
        address = 28'(field(board_pass, F_LIST_BASE) >> 4) + 28'(bin << SATURATION_STRIDE) + 28'(model_batches[bin]);
        board_expect_record(bin, address, {51'd0, 3'd4, 10'(bin), model_slots[bin]});
      end
      if (model_batches[bin] < BATCH_COUNT_MAX) model_batches[bin]++;
      model_prims[bin] = (model_prims[bin] + 4 > PRIM_COUNT_MAX) ? PRIM_COUNT_MAX : model_prims[bin] + 4;
      model_open[bin] = 0;
      model_slots[bin] = '0;
    end
  endfunction

  function automatic void expect_descriptors(input int pass_index);
    logic [127:0] data;
    logic [27:0] address;
    for (int b = 0; b < BINS; b++) begin
      if (model_open[b] != 0) mismatch($sformatf("bench: bin %0d left with a partial batch", b));
      data = {54'd0, 10'(b), 31'd0, 1'(model_batches[b] > (1 << SATURATION_STRIDE)), 17'(model_prims[b]),
              15'(model_batches[b])};
      address = 28'(field(pass_index, F_DESC_BASE) >> 4) + 28'(b);
      descriptor_mem[field(pass_index, F_DESCRIPTOR_FIRST) + b] = {4'd0, address, data};
    end
    set_field(pass_index, F_DROP_COUNT, model_drops);
  endfunction

  // Edges of zero pass at every corner, so a triangle hits exactly the fine bin that holds its box.
  function automatic logic [255:0] bin_triangle(input int fx, input int fy, input logic [15:0] prim);
    logic [255:0] word;
    word = junk_word();
    word[125:0] = '0;
    word[137:126] = 12'(128 * fx + $urandom_range(63));
    word[149:138] = 12'(128 * fx + 64 + $urandom_range(63));
    word[161:150] = 12'(128 * fy + $urandom_range(63));
    word[173:162] = 12'(128 * fy + 64 + $urandom_range(63));
    word[189:174] = prim;
    word[190] = 1'b0;
    return word;
  endfunction

  task automatic send_triangle(input int fx, input int fy);
    bit taken;
    offer(bin_triangle(fx, fy, prim_next), taken);
    model_append(32 * fy + fx, prim_next);
    prim_next++;
    last_progress = cycle;
  endtask

  // Words change a quarter period after a gclk edge, and the port is idle from the quarter period after the last
  // word is taken.
  task automatic stop_offering();
    tri_valid = 1'b0;
    tri_data = junk_word();
  endtask

  task automatic send_batches(input int fx, input int fy, input int batches);
    gclk_cycles(1);
    for (int i = 0; i < 4 * batches; i++) send_triangle(fx, fy);
    stop_offering();
  endtask

  // Two bins of one row on alternate cycles, so that the second one's word comes from the write-back bypass.
  task automatic send_pairs(input int first_fx, input int second_fx, input int fy, input int batches);
    gclk_cycles(1);
    for (int i = 0; i < 4 * batches; i++) begin
      send_triangle(first_fx, fy);
      send_triangle(second_fx, fy);
    end
    stop_offering();
  endtask

  task automatic end_saturation_pass(input int pass_index, input logic [31:0] status);
    bit taken;
    expect_descriptors(pass_index);
    set_field(pass_index, F_STATUS, status);
    gclk_cycles(1);
    offer(junk_word() | (256'd1 << 190), taken);
    pass_open = 1'b0;
    stop_offering();
    finish_pass(pass_index);
  endtask

  // Preloaded counts by pass
  function automatic int preload_batches(input int pass_index);
    if (pass_index == 0) return port_fill ? 0 : BATCH_COUNT_MAX - RUN_IN_BATCHES;
    if (pass_index < PRELOAD_PASSES) return BATCH_COUNT_MAX;
    return 0;
  endfunction

  function automatic logic [31:0] replay_half(input int batches);
    return {17'(4 * batches), 15'(batches)};
  endfunction

  // The plusarg must name bin 575's half and give exactly the counts above, so the model and the bench copy
  // cannot start a pass from different counts.
  function automatic void check_preload_plusarg();
    int bank;
    string given;
    string expected;
    bank = bank_of(FULL_FX, FULL_FY);
    expected = $sformatf("u_replay[%0d].:%0d:%0d:", bank / 2, bank_address(FULL_FX, FULL_FY), bank % 2);
    for (int p = 0; p < PRELOAD_PASSES; p++) begin
      expected = {expected, p == 0 ? "" : ",", $sformatf("%h", replay_half(preload_batches(p)))};
    end
    if (!$value$plusargs("replay_preload=%s", given)) given = "(none)";
    if (given != expected) mismatch($sformatf("+replay_preload=%s, the run needs +replay_preload=%s", given, expected));
  endfunction

  // The model stores the count at the pass's clear of the replay words, before tri_ready rises.
  function automatic void expect_preload(input int pass_index);
    model_batches[32 * FULL_FY + FULL_FX] = preload_batches(pass_index);
    model_prims[32 * FULL_FY + FULL_FX] = 4 * preload_batches(pass_index);
  endfunction

  task automatic start_saturation_pass(input int pass_index, input int start_batches);
    int waited = 0;
    model_clear();
    setup_pass(pass_index);
    start_pass(pass_index);
    while (tri_ready !== 1'b1 && waited < 200) begin
      gclk_cycles(1);
      waited++;
    end
    if (tri_ready !== 1'b1) mismatch($sformatf("pass %0d: tri_ready did not rise", pass_index));
    expect_preload(pass_index);
    if (start_batches > preload_batches(pass_index)) begin
      $display("%0.3f ns: %0d batches through the triangle port", $realtime, start_batches - preload_batches(pass_index));
      send_batches(FULL_FX, FULL_FY, start_batches - preload_batches(pass_index));
      gclk_cycles(SETTLE_CYCLES);
    end
  endtask

  // One batch of the full bin, whose last triangle is taken `offset` gclk edges after the cfg_clk edge that
  // takes a STATUS access (a read, or a W1C write of bit 7). The access acts on the third gclk edge after that
  // cfg_clk edge, and a cfg_clk edge within 50 ps of a gclk edge is never used, so the edge count is exact.
  task automatic timed_batch(input int offset, input bit clear, output logic [31:0] status);
    real take_ns;
    real span;
    int edges;
    longint take_cycle;
    longint accept_cycle;
    longint planned_edge;
    bit ready;

    // the first three triangles wait in the open batch
    gclk_cycles(1);
    for (int i = 0; i < 3; i++) send_triangle(FULL_FX, FULL_FY);
    stop_offering();
    gclk_cycles(4);

    forever begin
      @(posedge cfg_clk);
      take_ns = $realtime + TRIAL_LEAD_EDGES * cfg_period_ns;
      #(0.01);
      span = take_ns - gclk_rise_ns;
      edges = $rtoi($floor(span / gclk_period_ns));
      if (span - edges * gclk_period_ns > 0.05 && span - edges * gclk_period_ns < gclk_period_ns - 0.05) break;
    end
    take_cycle = cycle + edges;
    planned_edge = take_cycle + offset;
    if (planned_edge <= cycle + 1) mismatch($sformatf("offset %0d lies before the trial starts", offset));
    status = 'x;
    accept_cycle = -1;
    fork
      begin
        repeat (TRIAL_LEAD_EDGES - 2) @(posedge cfg_clk);
        #(0.1);
        if (clear) reg_write(STATUS, SATURATED);
        else reg_read(STATUS, status);
      end
      begin
        do gclk_cycles(1); while (cycle < planned_edge - 1);
        tri_valid = 1'b1;
        tri_data = bin_triangle(FULL_FX, FULL_FY, prim_next);
        @(negedge gclk);
        ready = tri_ready === 1'b1;
        @(posedge gclk);
        #(gclk_quarter_ns);
        if (ready) accept_cycle = cycle;
        stop_offering();
      end
    join
    if (request_cycle != take_cycle || accept_cycle != planned_edge) begin
      mismatch($sformatf("trial at offset %0d: access taken after gclk edge %0d and triangle on edge %0d, planned %0d and %0d",
                         offset, request_cycle, accept_cycle, take_cycle, planned_edge));
    end
    model_append(32 * FULL_FY + FULL_FX, prim_next);
    prim_next++;
    last_progress = cycle;
    gclk_cycles(SETTLE_CYCLES);
  endtask

  // Reads find where the set lands against the access, and W1C writes are then placed on both sides of it and
  // on it. A read samples STATUS on the edge where a write would act, so it sees the flag when the set came at
  // least one edge earlier.
  task automatic same_cycle_sweep();
    logic [31:0] status;
    bit seen [SWEEP_LAST - SWEEP_FIRST + 1];
    int last_seen;
    int offset;
    bit expected;

    for (int d = SWEEP_FIRST; d <= SWEEP_LAST; d++) begin
      timed_batch(d, 1'b0, status);
      seen[d - SWEEP_FIRST] = status[7];
      reg_write(STATUS, SATURATED);
      reg_check(STATUS, 0, SATURATED);
    end
    last_seen = SWEEP_FIRST - 1;
    for (int d = SWEEP_FIRST; d <= SWEEP_LAST; d++) begin
      if (seen[d - SWEEP_FIRST]) begin
        if (d != last_seen + 1) mismatch($sformatf("a read at offset %0d sees SATURATED, one at %0d did not", d, last_seen + 1));
        last_seen = d;
      end
    end
    if (last_seen < SWEEP_FIRST || last_seen == SWEEP_LAST) begin
      mismatch($sformatf("reads from offset %0d to %0d never found the edge that sets SATURATED", SWEEP_FIRST, SWEEP_LAST));
      return;
    end
    $display("%0.3f ns: SATURATED set on the %0d. gclk edge after the batch's last triangle is taken", $realtime,
             2 - last_seen);

    // At offset last_seen + 1 the set lands on the W1C write's own edge. A set before the write is cleared by it,
    // and one on it or after it stays.
    for (int apart = -2; apart <= 2; apart++) begin
      offset = last_seen + 1 + apart;
      expected = apart >= 0;
      timed_batch(offset, 1'b1, status);
      reg_read(STATUS, status);
      $display("%0.3f ns: set edge minus W1C edge %0d, SATURATED %b", $realtime, apart, status[7]);
      if (status[7] !== expected) begin
        mismatch($sformatf("set edge minus W1C edge %0d leaves SATURATED %b, expected %b", apart, status[7], expected));
      end
      if (status[7]) reg_write(STATUS, SATURATED);
    end
  endtask

  task automatic test_saturation();
    logic [31:0] status;
    check_preload_plusarg();
    power_on_reset();

    // the full count of 32,767 batches leaves the flag clear, and the next batch sets it
    $display("%0.3f ns: pass 0, bin 575 from %0d batches", $realtime, BATCH_COUNT_MAX - RUN_IN_BATCHES);
    start_saturation_pass(0, BATCH_COUNT_MAX - RUN_IN_BATCHES);
    reg_check(STATUS, BUSY | (model_drops != 0 ? OVERFLOW : 0), PASS_BITS);
    send_pairs(PARTNER_FX, FULL_FX, FULL_FY, RUN_IN_BATCHES);
    gclk_cycles(SETTLE_CYCLES);
    if (model_batches[32 * FULL_FY + FULL_FX] != BATCH_COUNT_MAX) mismatch("bench: bin 575 is not at the full count");
    reg_check(STATUS, BUSY | OVERFLOW, PASS_BITS);
    send_batches(FULL_FX, FULL_FY, 1);
    gclk_cycles(SETTLE_CYCLES);
    reg_check(STATUS, BUSY | OVERFLOW | SATURATED, PASS_BITS);

    // refused starts keep it, and only a W1C write of bit 7 clears it
    reg_write(CONTROL, START_PASS, 1'b1);
    reg_write(CONTROL, START_PASS | START_BIST, 1'b1);
    reg_check(STATUS, BUSY | OVERFLOW | SATURATED | ERR_START, PASS_BITS);
    reg_write(STATUS, ~SATURATED);
    reg_check(STATUS, BUSY | SATURATED, PASS_BITS);
    reg_write(STATUS, SATURATED);
    reg_check(STATUS, BUSY, PASS_BITS);
    send_batches(FULL_FX, FULL_FY, 1);
    gclk_cycles(SETTLE_CYCLES);
    reg_check(STATUS, BUSY | OVERFLOW | SATURATED, PASS_BITS);
    reg_write(STATUS, SATURATED);

    // a set and a W1C write of bit 7 on one edge
    same_cycle_sweep();

    // cleared after the last update, so that the descriptor read of the full bin is seen alone
    reg_write(STATUS, SATURATED);
    reg_check(STATUS, BUSY | OVERFLOW, PASS_BITS);
    end_saturation_pass(0, PASS_DONE | OVERFLOW);

    // the partner half leaves it clear; an accepted START_PASS clears it, a refused one does not
    $display("%0.3f ns: pass 1, bin 575 from %0d batches", $realtime, BATCH_COUNT_MAX);
    start_saturation_pass(1, BATCH_COUNT_MAX);
    send_batches(PARTNER_FX, FULL_FY, 1);
    gclk_cycles(SETTLE_CYCLES);
    reg_check(STATUS, BUSY, PASS_BITS);
    send_pairs(PARTNER_FX, FULL_FX, FULL_FY, 1);
    end_saturation_pass(1, PASS_DONE | OVERFLOW | SATURATED);
    reg_write(CONTROL, START_PASS | START_BIST, 1'b1);
    reg_check(STATUS, PASS_DONE | OVERFLOW | SATURATED | ERR_START, PASS_BITS);
    reg_write(STATUS, ERR_START);
    setup_pass(2);
    start_pass(2);
    reg_check(STATUS, BUSY, PASS_BITS);

    // reset clears it
    $display("%0.3f ns: pass 2, bin 575 from %0d batches, then rst_n", $realtime, BATCH_COUNT_MAX);
    model_clear();
    begin
      int waited = 0;
      while (tri_ready !== 1'b1 && waited < 200) begin
        gclk_cycles(1);
        waited++;
      end
    end
    expect_preload(2);
    send_batches(FULL_FX, FULL_FY, 1);
    gclk_cycles(SETTLE_CYCLES);
    reg_check(STATUS, BUSY | OVERFLOW | SATURATED, PASS_BITS);
    cut_pass_with_reset(6);
    check_reset_values();

    // a pass from cleared counts leaves it clear
    $display("%0.3f ns: pass 3, bin 575 from cleared counts", $realtime);
    start_saturation_pass(3, 0);
    send_batches(FULL_FX, FULL_FY, 2 * (1 << SATURATION_STRIDE));
    end_saturation_pass(3, PASS_DONE | OVERFLOW);
  endtask

  // MAIN
  // Each test runs in a process of its own, which keeps the simulator's build small.
  bit run_go = 1'b0;
  bit run_done = 1'b0;

  initial begin : workload_run
    wait (run_go);
    if (test_name == "workload") begin
      test_workload();
      run_done = 1'b1;
    end
  end

  initial begin : latency_run
    wait (run_go);
    if (test_name == "latency") begin
      test_latency();
      run_done = 1'b1;
    end
  end

  initial begin : passes_run
    wait (run_go);
    if (test_name == "random" || test_name == "collisions" || test_name == "overflow") begin
      test_passes();
      run_done = 1'b1;
    end
  end

  initial begin : resets_run
    wait (run_go);
    if (test_name == "resets") begin
      test_resets();
      run_done = 1'b1;
    end
  end

  initial begin : registers_run
    wait (run_go);
    if (test_name == "registers") begin
      test_registers();
      run_done = 1'b1;
    end
  end

  initial begin : bist_run
    wait (run_go);
    if (test_name == "bist") begin
      test_bist();
      run_done = 1'b1;
    end
  end

  initial begin : shift_run
    wait (run_go);
    if (test_name == "shift") begin
      test_shift();
      run_done = 1'b1;
    end
  end

  initial begin : saturation_run
    wait (run_go);
    if (test_name == "saturation") begin
      test_saturation();
      run_done = 1'b1;
    end
  end

  initial begin : main
    real limit_us;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tri_valid = 1'b0;
    tri_data = '0;
    l2_credit = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int i = 0; i < 65536; i++) accept_edge[i] = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case_dir = test_name == "random" ? $sformatf("tests/cases/random_seed%0d", seed) : {"tests/cases/", test_name};
    if (!(test_name inside {"workload", "latency", "random", "collisions", "overflow", "resets", "registers", "bist",
                            "shift", "saturation"})) begin
      mismatch($sformatf("unknown test %s", test_name));
      end_run();
    end
    port_fill = $test$plusargs("port_fill");
    if (test_name == "saturation") saturation_case();
    else load_cases();
    limit_us = 3000.0;
    fork
      begin
        #(limit_us * 1000.0);
        mismatch($sformatf("watchdog: run not finished after %0.0f us", limit_us));
        end_run();
      end
    join_none
    run_go = 1'b1;
    wait (run_done);
    gclk_cycles(50);
    end_run();
  end

endmodule
