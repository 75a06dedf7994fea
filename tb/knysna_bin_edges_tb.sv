// Directed checks of the gclk reset's first edge and of STATUS across the end of a pass and of BIST.
module knysna_bin_edges_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS
  localparam real GCLK_PERIOD = 0.909;
  localparam real GCLK_HIGH = 0.455;
  localparam real GCLK_LOW = 0.454;
  localparam real GCLK_QUARTER = 0.227;
  localparam real CFG_PERIOD = 5.0;
  localparam real TAKE_PHASE = 0.4;          // cfg_clk edge of a timed access, in gclk periods after a gclk edge
  localparam longint SAMPLE_EDGES = 3;           // gclk edges from that cfg_clk edge to the one that samples the block

  // REGISTERS
  localparam logic [5:0] CONTROL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] TARGET_WIDTH = 6'h02;
  localparam logic [5:0] TARGET_HEIGHT = 6'h03;
  localparam logic [5:0] LIST_BASE = 6'h04;
  localparam logic [5:0] LIST_STRIDE = 6'h05;
  localparam logic [5:0] DESC_BASE = 6'h06;
  localparam logic [31:0] START_PASS = 32'h1;
  localparam logic [31:0] START_BIST = 32'h2;
  localparam logic [31:0] BUSY = 32'h0000_0001;
  localparam logic [31:0] PASS_DONE = 32'h0000_0002;
  localparam logic [31:0] BIST_DONE = 32'h0000_0004;
  localparam logic [31:0] BIST_FAIL = 32'h000F_FF00;

  // SIZES
  localparam int CREDIT_MAX = 32;
  localparam int REPORT_MAX = 10;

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
  string test_name = "all";
  int errors = 0;
  int reported = 0;

  // GCLK
  longint cycle = 0;           // gclk rising edges so far
  real gclk_rise_ns = 0.0;     // time of the last one

  initial begin : gclk_generator
    gclk = 1'b0;
    forever begin
      #(GCLK_LOW);
      gclk = 1'b1;
      cycle++;
      gclk_rise_ns = $realtime;
      #(GCLK_HIGH);
      gclk = 1'b0;
    end
  end

  function automatic void miss(input string text);
    errors++;
    if (reported < REPORT_MAX) $display("%0.3f ns, gclk edge %0d: %s", $realtime, cycle, text);
    reported++;
  endfunction

  task automatic gclk_cycles(input int count);
    repeat (count) begin
      @(posedge gclk);
      #(GCLK_QUARTER);
    end
  endtask

  // CFG_CLK
  // A timed access stretches one low phase of cfg_clk so that the edge that takes it falls where the bench
  // wants it against gclk. The clocks are asynchronous, so any phase can occur, and a longer cycle is safe.
  real cfg_rise_ns = 0.0;
  real cfg_stretch_ns = 0.0;

  initial begin : cfg_clk_generator
    cfg_clk = 1'b0;
    #1.37;
    forever begin
      #(CFG_PERIOD / 2.0 + cfg_stretch_ns);
      cfg_stretch_ns = 0.0;
      cfg_clk = 1'b1;
      cfg_rise_ns = $realtime;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
    end
  end

  task automatic cfg_cycles(input int count);
    repeat (count) begin
      @(posedge cfg_clk);
      #(CFG_PERIOD / 4.0);
    end
  endtask

  // The first cfg_clk edge that finds cfg_req high takes the request.
  bit request_seen = 1'b0;
  real request_ns = 0.0;
  longint request_cycle = 0;

  always @(posedge cfg_clk) begin : request_sampler
    if (cfg_req === 1'b1 && !request_seen) begin
      request_seen = 1'b1;
      request_ns = $realtime;
      request_cycle = cycle;
    end else if (cfg_req !== 1'b1) begin
      request_seen = 1'b0;
    end
  end

  // L2 SLICE MODEL
  // A credit every cycle while l2_link_up is high and the block holds fewer than 32, so passes repeat exactly.
  int l2_held = 0;
  longint l2_writes = 0;
  int descriptors_seen = 0;
  int descriptors_expected = 0;
  longint last_descriptor_cycle = 0;
  logic [27:0] descriptor_first = '0;
  logic [27:0] descriptor_last = '0;

  always @(posedge gclk) begin : l2_grant
    #(GCLK_QUARTER);
    l2_credit = (l2_link_up === 1'b1) && (l2_held < CREDIT_MAX);
  end

  always @(negedge gclk) begin : l2_receive
    if (rst_n === 1'b1 && cfg_rst_n === 1'b1) begin
      if (l2_wr_valid === 1'b1) begin
        if (l2_held <= 0) miss($sformatf("L2 write without a credit: address %h", l2_wr_addr));
        l2_held--;
        l2_writes++;
        if (l2_wr_addr >= descriptor_first && l2_wr_addr <= descriptor_last) begin
          descriptors_seen++;
          if (l2_wr_addr == descriptor_last) last_descriptor_cycle = cycle;
        end
      end else if (l2_wr_valid !== 1'b0) begin
        miss("l2_wr_valid is unknown");
      end
    end
    if (l2_link_up !== 1'b1) l2_held = 0;
    else l2_held += int'(l2_credit === 1'b1);
  end

  // REGISTER PORT MASTER
  // Four-phase: cfg_req is raised a quarter cfg_clk period after an edge and dropped one cycle after cfg_ack.
  task automatic cfg_transfer(input bit write, input logic [5:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output logic err);
    int waited = 0;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    rdata = 'x;
    err = 1'bx;
    forever begin
      @(negedge cfg_clk);
      if (cfg_ack === 1'b1) begin
        rdata = cfg_rdata;
        err = cfg_err;
        break;
      end
      waited++;
      if (waited > 400) begin
        miss($sformatf("no cfg_ack within 400 cfg_clk cycles (address %h)", address));
        break;
      end
    end
    cfg_cycles(1);
    cfg_req = 1'b0;
    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (cfg_ack === 1'b0) break;
      waited++;
      if (waited > 400) begin
        miss("cfg_ack did not fall");
        break;
      end
    end
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic err;
    cfg_cycles(1);
    cfg_transfer(1'b1, address, data, rdata, err);
    if (err !== 1'b0) miss($sformatf("write to register %h: cfg_err %b", address, err));
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] data);
    logic err;
    cfg_cycles(1);
    cfg_transfer(1'b0, address, '0, data, err);
    if (err !== 1'b0) miss($sformatf("read of register %h: cfg_err %b", address, err));
  endtask

  // A timed access samples the block on gclk edge `sample`: its cfg_clk edge lies 0.4 of a gclk period
  // after edge sample - 3, away from both neighbours, so the two synchronizer edges and the decode edge
  // that follow are exact. A read returns the value that STATUS holds between edges sample - 1 and sample,
  // and a write acts on edge sample.
  task automatic timed_access(input longint sample, input bit write, input logic [5:0] address,
                              input logic [31:0] data, output logic [31:0] rdata);
    real take_ns;
    real lead_ns;
    logic err;
    @(posedge cfg_clk);
    #(0.01);
    take_ns = gclk_rise_ns + real'(sample - SAMPLE_EDGES - cycle) * GCLK_PERIOD + TAKE_PHASE * GCLK_PERIOD;
    lead_ns = take_ns - cfg_rise_ns - CFG_PERIOD;
    if (lead_ns < 0.0) begin
      miss($sformatf("timed access on gclk edge %0d planned too late", sample));
      rdata = 'x;
      return;
    end
    cfg_stretch_ns = lead_ns - CFG_PERIOD * $floor(lead_ns / CFG_PERIOD);
    #(take_ns - 0.75 * CFG_PERIOD - $realtime);
    cfg_transfer(write, address, data, rdata, err);
    if (err !== 1'b0) miss($sformatf("timed access to register %h: cfg_err %b", address, err));
    if (request_cycle != sample - SAMPLE_EDGES || request_ns - take_ns > 0.002 || take_ns - request_ns > 0.002) begin
      miss($sformatf("timed access taken at %0.3f ns after gclk edge %0d, planned at %0.3f ns after edge %0d",
                     request_ns, request_cycle, take_ns, sample - SAMPLE_EDGES));
    end
  endtask

  // TRIANGLE SOURCE
  // Edges of zero pass everywhere, so a triangle hits exactly the fine bin that holds its box.
  function automatic logic [255:0] bin_word(input int bin, input logic [15:0] prim);
    logic [255:0] word;
    word = '0;
    word[137:126] = 12'(128 * (bin % 32) + 16);
    word[149:138] = 12'(128 * (bin % 32) + 100);
    word[161:150] = 12'(128 * (bin / 32) + 16);
    word[173:162] = 12'(128 * (bin / 32) + 100);
    word[189:174] = prim;
    return word;
  endfunction

  localparam logic [255:0] END_WORD = 256'd1 << 190;

  // Pass words: eight bins of the 8x4 target get a full batch each, six more a partial one.
  localparam int PASS_TRIANGLES = 38;

  function automatic int pass_bin(input int index);
    if (index < 32) return index / 4;
    return 32 * (1 + (index - 32) % 3) + (index - 32);
  endfunction

  int source_mode = 0;         // 0 idle, 1 endless stream, 2 one pass of words and the end-of-pass word
  int source_index = 0;        // words taken so far
  bit source_taken = 1'b0;     // the word on the port is taken on the coming edge

  function automatic logic [255:0] source_word(input int index);
    if (source_mode == 1) return bin_word((5 * (index / 4)) % 576, 16'(index));
    if (index < PASS_TRIANGLES) return bin_word(pass_bin(index), 16'(index));
    return END_WORD;
  endfunction

  always @(negedge gclk) source_taken = (tri_valid === 1'b1) && (tri_ready === 1'b1);

  always @(posedge gclk) begin : triangle_source
    #(GCLK_QUARTER);
    if (source_taken && source_mode != 0) source_index++;
    if (source_mode == 1 || (source_mode == 2 && source_index <= PASS_TRIANGLES)) begin
      tri_valid = 1'b1;
      tri_data = source_word(source_index);
    end else begin
      tri_valid = 1'b0;
      tri_data = '0;
    end
  end

  task automatic source_start(input int mode);
    source_index = 0;
    source_mode = mode;
  endtask

  // RESETS
  task automatic wait_link_up();
    int waited = 0;
    while (l2_link_up !== 1'b1) begin
      gclk_cycles(1);
      waited++;
      if (waited > 300) begin
        miss("l2_link_up stays low after reset");
        return;
      end
    end
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    gclk_cycles(20);
    cfg_cycles(2);
    cfg_rst_n = 1'b1;
    gclk_cycles(1);
    rst_n = 1'b1;
    wait_link_up();
    cfg_cycles(2);
  endtask

  task automatic setup_target(input int width, input int height, input logic [31:0] desc_base);
    reg_write(TARGET_WIDTH, width);
    reg_write(TARGET_HEIGHT, height);
    reg_write(LIST_BASE, 32'h0100_0000);
    reg_write(LIST_STRIDE, 32'd2);
    reg_write(DESC_BASE, desc_base);
    descriptor_first = desc_base[31:4];
    descriptor_last = desc_base[31:4] + 28'(32 * ((height + 127) / 128 - 1) + (width + 127) / 128 - 1);
    descriptors_expected = ((width + 127) / 128) * ((height + 127) / 128);
  endtask

  // RESET ASSERTION EDGE
  // Edge 0 is a gclk edge after which tri_ready and l2_link_up are high with a word on the port, and at every
  // second fall l2_wr_valid too. rst_n falls a fraction of a period before edge 1, never less than 0.3
  // (273 ps), the margin left for the reset's spread over the die in the netlist. Sampled before edge 2 and
  // on every later edge in reset, tri_ready, l2_wr_valid and l2_link_up must be low, so no word, credit or
  // write moves on edge 2 or later.
  localparam int FALLS = 8;
  localparam real FALL_FIRST = 0.30;
  localparam real FALL_STEP = 0.09;
  localparam int FALL_ROUNDS = 2;
  localparam int HOLD_EDGES = 8;

  int fall_count = 0;
  int fall_missed = 0;
  int reset_samples = 0;
  int reset_high_samples = 0;
  int words_in_reset = 0;
  int credits_in_reset = 0;
  int writes_in_reset = 0;
  int writes_at_fall = 0;

  task automatic reset_fall(input real before_edge, input int run_in, input bit with_write);
    longint edge0;
    int waited = 0;
    bit missed = 1'b0;
    logic [31:0] value;

    setup_target(4096, 2304, 32'h0200_0000);
    reg_write(CONTROL, START_PASS);
    source_start(1);
    while (tri_ready !== 1'b1 && waited < 300) begin
      gclk_cycles(1);
      waited++;
    end
    if (tri_ready !== 1'b1) miss("tri_ready did not rise after START_PASS");
    gclk_cycles(run_in);

    // edge 0
    waited = 0;
    forever begin
      @(posedge gclk);
      #(0.02);
      if (tri_ready === 1'b1 && l2_link_up === 1'b1 && tri_valid === 1'b1 && (l2_wr_valid === 1'b1 || !with_write)) break;
      waited++;
      if (waited > 300) begin
        miss("tri_ready and l2_link_up never high together in mid-pass");
        break;
      end
    end
    edge0 = cycle;
    #(gclk_rise_ns + (1.0 - before_edge) * GCLK_PERIOD - $realtime);
    rst_n = 1'b0;
    fall_count++;
    writes_at_fall += int'(l2_wr_valid === 1'b1);

    // edges 1 to HOLD_EDGES
    while (cycle < edge0 + 1) @(posedge gclk);
    repeat (HOLD_EDGES) begin
      @(negedge gclk);
      reset_samples++;
      words_in_reset += int'(tri_valid === 1'b1 && tri_ready === 1'b1);
      credits_in_reset += int'(l2_credit === 1'b1 && l2_link_up === 1'b1);
      writes_in_reset += int'(l2_wr_valid === 1'b1);
      if (tri_ready !== 1'b0 || l2_wr_valid !== 1'b0 || l2_link_up !== 1'b0) begin
        reset_high_samples++;
        if (!missed) begin
          miss($sformatf("rst_n fell %0.2f of a period before edge 1: sampled before edge %0d, tri_ready %b l2_wr_valid %b l2_link_up %b",
                         before_edge, cycle - edge0 + 1, tri_ready, l2_wr_valid, l2_link_up));
        end
        missed = 1'b1;
      end
    end
    fall_missed += int'(missed);

    // release, and the reset must have reached the registers
    @(posedge gclk);
    #(GCLK_QUARTER);
    source_start(0);
    rst_n = 1'b1;
    wait_link_up();
    reg_read(TARGET_WIDTH, value);
    if (value !== 32'd0) miss($sformatf("TARGET_WIDTH reads %h after the reset", value));
    reg_read(STATUS, value);
    if (value !== 32'd0) miss($sformatf("STATUS reads %h after the reset", value));
  endtask

  task automatic test_reset_edge();
    int errors_before;
    errors_before = errors;
    reported = 0;
    power_on_reset();
    for (int round = 0; round < FALL_ROUNDS; round++) begin
      for (int k = 0; k < FALLS; k++) begin
        reset_fall(FALL_FIRST + FALL_STEP * k, 20 + 11 * k + 5 * round, 1'((k + round) % 2));
      end
    end
    $display("edges: reset_edge %s %0d falls at %0.2f to %0.2f of a gclk period before edge 1, %0d missed; %0d of %0d samples in reset with an output high; %0d words, %0d credits and %0d writes on edge 2 or later; l2_wr_valid high at %0d falls",
             errors == errors_before ? "PASS" : "FAIL", fall_count, FALL_FIRST, FALL_FIRST + FALL_STEP * (FALLS - 1),
             fall_missed, reset_high_samples, reset_samples, words_in_reset, credits_in_reset, writes_in_reset,
             writes_at_fall);
  endtask

  // STATUS ACROSS THE END
  // Each trial starts the same pass, or BIST, with a timed write and reads STATUS once with a timed read, so
  // the read's sample steps by one gclk edge from trial to trial across the end. Every read must show BUSY
  // or the done flag. The first read of the window must see the run busy and the last one done, or the window
  // missed the end.
  localparam longint READS = 70;
  localparam longint PASS_WINDOW_FIRST = -35;    // sample edge minus the last descriptor's l2_wr_valid edge
  localparam longint BIST_PROBE_STEP = 50;       // gclk edges between the probe reads that find the BIST end
  localparam longint BIST_WINDOW_FIRST = -60;    // sample edge minus the first probe edge that saw BIST_DONE
  localparam longint START_LEAD = 48;            // gclk edges from planning a start to its sample edge
  localparam longint TRIAL_LIMIT = 4000;

  int pass_reads = 0;
  int pass_gaps = 0;
  longint pass_busy_last = 0;
  longint pass_done_first = 0;
  int bist_reads = 0;
  int bist_gaps = 0;
  longint bist_busy_last = 0;
  longint bist_done_first = 0;
  longint pass_length = -1;    // start edge to the last descriptor's edge

  task automatic wait_descriptors(input int count);
    longint waited = 0;
    while (descriptors_seen < count && waited < TRIAL_LIMIT) begin
      gclk_cycles(1);
      waited++;
    end
    if (descriptors_seen < count) miss($sformatf("pass ended with %0d of %0d descriptors", descriptors_seen, count));
  endtask

  // One pass started on edge `start` and read on edge start + pass_length + offset; returns STATUS.
  task automatic pass_trial(input longint offset, output logic [31:0] status, output longint length);
    longint start;
    logic [31:0] ignored;
    descriptors_seen = 0;
    start = cycle + START_LEAD;
    timed_access(start, 1'b1, CONTROL, START_PASS, ignored);
    source_start(2);
    status = 'x;
    if (pass_length >= 0) timed_access(start + pass_length + offset, 1'b0, STATUS, '0, status);
    wait_descriptors(descriptors_expected);
    length = last_descriptor_cycle - start;
    gclk_cycles(20);
    source_start(0);
    reg_read(STATUS, ignored);
    if (ignored !== PASS_DONE) miss($sformatf("STATUS %h after the pass, expected %h", ignored, PASS_DONE));
  endtask

  // One BIST run started on edge `start`, read on edge start + end_offset + offset, then waited for.
  task automatic bist_trial(input longint end_offset, input longint offset, output logic [31:0] status);
    longint start;
    logic [31:0] value;
    int polls = 0;
    start = cycle + START_LEAD;
    timed_access(start, 1'b1, CONTROL, START_BIST, value);
    timed_access(start + end_offset + offset, 1'b0, STATUS, '0, status);
    do begin
      gclk_cycles(20);
      reg_read(STATUS, value);
      polls++;
    end while ((value & (BUSY | BIST_DONE)) !== BIST_DONE && polls < 200);
    if (value !== BIST_DONE) miss($sformatf("STATUS %h after BIST, expected %h", value, BIST_DONE));
  endtask

  // Coarse reads every 50 gclk edges find the first one that sees BIST_DONE, relative to the start edge.
  task automatic bist_probe(output longint found);
    longint start;
    longint sample;
    logic [31:0] value;
    start = cycle + START_LEAD;
    timed_access(start, 1'b1, CONTROL, START_BIST, value);
    found = -1;
    sample = start + BIST_PROBE_STEP;
    while (found < 0 && sample - start < TRIAL_LIMIT) begin
      timed_access(sample, 1'b0, STATUS, '0, value);
      if ((value & BIST_DONE) != 0) found = sample - start;
      sample += BIST_PROBE_STEP;
    end
    if (found < 0) miss("BIST_DONE not seen");
    gclk_cycles(20);
  endtask

  task automatic test_status_end();
    int errors_before;
    logic [31:0] status;
    longint length;
    longint bist_end;
    bit gap;
    errors_before = errors;
    reported = 0;
    power_on_reset();
    setup_target(1024, 512, 32'h0200_0000);

    // pass end
    pass_trial(0, status, pass_length);
    $display("%0.3f ns: pass of %0d words, last descriptor on the %0d. gclk edge after the start edge", $realtime,
             PASS_TRIANGLES + 1, pass_length);
    pass_busy_last = PASS_WINDOW_FIRST - 1;
    pass_done_first = PASS_WINDOW_FIRST + READS;
    for (longint i = 0; i < READS; i++) begin
      longint offset;
      offset = PASS_WINDOW_FIRST + i;
      pass_trial(offset, status, length);
      pass_reads++;
      if (length != pass_length) miss($sformatf("pass %0d: last descriptor on edge %0d after the start, not %0d", i, length, pass_length));
      if ((status & BUSY) != 0) pass_busy_last = offset;
      if ((status & PASS_DONE) != 0 && pass_done_first > offset) pass_done_first = offset;
      gap = (status & (BUSY | PASS_DONE)) == 0;
      if ($isunknown(status) || gap) begin
        pass_gaps++;
        miss($sformatf("pass end: read at offset %0d from the last descriptor returns STATUS %h", offset, status));
      end
      if (i == 0 && (status & (BUSY | PASS_DONE)) !== BUSY) miss($sformatf("pass end: first read %h is not busy alone", status));
      if (i == READS - 1 && (status & (BUSY | PASS_DONE)) !== PASS_DONE) miss($sformatf("pass end: last read %h is not done alone", status));
    end

    // BIST end
    reg_write(STATUS, PASS_DONE);
    bist_probe(bist_end);
    $display("%0.3f ns: BIST_DONE first seen by the probe on the %0d. gclk edge after the start edge", $realtime, bist_end);
    bist_busy_last = BIST_WINDOW_FIRST - 1;
    bist_done_first = BIST_WINDOW_FIRST + READS;
    for (longint i = 0; i < READS; i++) begin
      longint offset;
      offset = BIST_WINDOW_FIRST + i;
      bist_trial(bist_end, offset, status);
      bist_reads++;
      if ((status & BUSY) != 0) bist_busy_last = offset;
      if ((status & BIST_DONE) != 0 && bist_done_first > offset) bist_done_first = offset;
      if ((status & BIST_FAIL) != 0) miss($sformatf("BIST fail bits %h", status[19:8]));
      gap = (status & (BUSY | BIST_DONE)) == 0;
      if ($isunknown(status) || gap) begin
        bist_gaps++;
        miss($sformatf("BIST end: read on the %0d. gclk edge after the start returns STATUS %h", bist_end + offset, status));
      end
      if (i == 0 && (status & (BUSY | BIST_DONE)) !== BUSY) miss($sformatf("BIST end: first read %h is not busy alone", status));
      if (i == READS - 1 && (status & (BUSY | BIST_DONE)) !== BIST_DONE) miss($sformatf("BIST end: last read %h is not done alone", status));
    end

    $display("edges: status_end %s pass end %0d reads at %0d to %0d edges from the last descriptor, %0d with BUSY and PASS_DONE clear (BUSY last at %0d, PASS_DONE first at %0d); BIST end %0d reads at %0d to %0d edges after the start, %0d with BUSY and BIST_DONE clear (BUSY last at %0d, BIST_DONE first at %0d)",
             errors == errors_before ? "PASS" : "FAIL", pass_reads, PASS_WINDOW_FIRST, PASS_WINDOW_FIRST + READS - 1,
             pass_gaps, pass_busy_last, pass_done_first, bist_reads, bist_end + BIST_WINDOW_FIRST,
             bist_end + BIST_WINDOW_FIRST + READS - 1, bist_gaps, bist_end + bist_busy_last, bist_end + bist_done_first);
  endtask

  // MAIN
  bit run_go = 1'b0;
  bit reset_edge_done = 1'b0;
  bit status_end_done = 1'b0;

  initial begin : reset_edge_run
    wait (run_go);
    if (test_name == "reset_edge" || test_name == "all") test_reset_edge();
    reset_edge_done = 1'b1;
  end

  initial begin : status_end_run
    wait (reset_edge_done);
    if (test_name == "status_end" || test_name == "all") test_status_end();
    status_end_done = 1'b1;
  end

  initial begin : main
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tclk = 1'b0;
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
    void'($value$plusargs("test=%s", test_name));
    if (!(test_name inside {"all", "reset_edge", "status_end"})) begin
      $display("edges: unknown test %s", test_name);
      $fatal(1, "unknown test %s", test_name);
    end
    fork
      begin
        #(2000000.0);
        $display("edges: watchdog, run not finished after 2 ms");
        $fatal(1, "watchdog");
      end
    join_none
    run_go = 1'b1;
    wait (status_end_done);
    if (errors > 0) $error("edges: %0d misses", errors);
    $finish;
  end

endmodule
