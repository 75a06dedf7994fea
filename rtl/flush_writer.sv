// Flush writer: grants one bank a cycle against L2 credits, keeps the replay counts and writes records and descriptors.
module flush_writer
  import knysna_bin_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [3:0] shift_enable,

  // FLUSH QUEUES OF THE BANKS
  input  logic [BANKS-1:0] flush_valid,
  input  logic [BANKS-1:0][6:0] flush_bin,
  input  logic [BANKS-1:0][2:0] flush_count,
  output logic [BANKS-1:0] flush_take,
  input  logic [BANKS-1:0][63:0] flush_data,
  input  logic [BANKS-1:0] pressed,

  // REPLAY MACROS
  output logic [REPLAY_RAMS-1:0] ram_read_enable,
  output logic [REPLAY_RAMS-1:0][6:0] ram_read_addr,
  input  logic [REPLAY_RAMS-1:0][63:0] ram_read_data,
  output logic [REPLAY_RAMS-1:0] ram_write_enable,
  output logic [REPLAY_RAMS-1:0][6:0] ram_write_addr,
  output logic [REPLAY_RAMS-1:0][63:0] ram_write_data,
  output logic [REPLAY_RAMS-1:0][63:0] ram_write_mask,

  // PASS SEQUENCER
  input  logic replay_clear,
  input  logic [6:0] replay_clear_addr,
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [9:0] desc_bin,
  output logic desc_written,
  output logic pipeline_empty,

  // CONFIGURATION AND STATUS
  input  logic [27:0] list_base,
  input  logic [3:0] list_stride,
  input  logic [27:0] desc_base,
  output logic credit_error,
  output logic batch_dropped,
  output logic saturate,

  // L2 PORT
  output logic l2_wr_valid,
  output logic [27:0] l2_wr_addr,
  output logic [127:0] l2_wr_data,
  input  logic l2_credit,
  output logic l2_link_up
);

  localparam int REGION_MAX = 14;

  // PIPELINE REGISTERS
  // Stage a holds a grant while the macros read, b the registered read data, and c
  // the record or descriptor while its replay word is written back.
  logic credit_in;
  logic [5:0] credits;          // 0 to 32
  logic [2:0] last_bank;

  logic a_valid;
  logic a_descriptor;
  logic [BANKS-1:0] a_take;
  logic [9:0] a_bin;
  logic [2:0] a_count;
  logic [1:0] a_macro;
  logic a_half;
  logic [6:0] a_word;

  logic b_valid;
  logic b_descriptor;
  logic [9:0] b_bin;
  logic [2:0] b_count;
  logic [1:0] b_macro;
  logic b_half;
  logic [6:0] b_word;
  logic [63:0] b_batch;
  logic [63:0] b_replay;
  logic b_newer;                // take the word written back on the edge after the read
  logic b_older;                // take the word written back on the read's own edge

  logic c_valid;
  logic c_descriptor;
  logic c_drop;
  logic [63:0] c_low;
  logic [9:0] c_bin;
  logic [2:0] c_count;
  logic [23:0] c_offset;
  logic [63:0] c_written;
  logic [1:0] c_macro;
  logic [6:0] c_word;

  logic [63:0] older_written;

  // GRANT
  // A descriptor goes first. The sequencer sends descriptors only once every
  // flush has left, so the banks never wait behind one. The round robin picks among
  // all waiting banks, and the credit only decides whether the pick is taken, which
  // keeps the counter off the replay read address.
  logic has_credit;
  logic grant_descriptor;
  logic grant_flush;
  logic grant;
  logic [BANKS-1:0] after_last;
  logic [BANKS-1:0] upper;
  logic [BANKS-1:0] candidates;
  logic [BANKS-1:0] pick;

  assign has_credit = credits != '0;
  assign desc_ready = has_credit;
  assign grant_descriptor = desc_valid & has_credit;

  // round robin: banks above the last granted one come first, and banks that are
  // pressed (hits waiting on a growing queue) before all others
  logic [BANKS-1:0] urgent;
  logic [BANKS-1:0] waiting;

  assign urgent = flush_valid & pressed;
  assign waiting = (urgent != '0) ? urgent : flush_valid;
  assign after_last = ~((BANKS'(2) << last_bank) - BANKS'(1));
  assign upper = waiting & after_last;
  assign candidates = (upper != '0) ? upper : waiting;
  assign pick = candidates & (~candidates + BANKS'(1));

  assign grant_flush = (flush_valid != '0) & has_credit & ~desc_valid;
  assign flush_take = pick & {BANKS{has_credit & ~desc_valid}};
  assign grant = grant_flush | grant_descriptor;

  // GRANTED FLUSH
  logic [2:0] take_bank;
  logic [6:0] take_addr;
  logic [2:0] take_count;
  logic [1:0] column;
  logic [9:0] take_bin;

  always_comb begin
    take_bank = '0;
    take_addr = '0;
    take_count = '0;
    for (int k = 0; k < BANKS; k++) begin
      if (pick[k]) begin
        take_bank = take_bank | 3'(k);
        take_addr = take_addr | flush_bin[k];
        take_count = take_count | flush_count[k];
      end
    end
  end

  // Fine bin (fx, fy) lies at bank address 8*(fy/2) + fx/4 of bank
  // 4*(fy mod 2) + ((fx + fy/2) mod 4), and its number is 32*fy + fx.
  assign column = take_bank[1:0] - take_addr[4:3];
  assign take_bin = {take_addr[6:3], take_bank[2], take_addr[2:0], column};

  // DESCRIPTOR LOCATION
  logic [4:0] desc_x;
  logic [4:0] desc_y;
  logic [2:0] desc_bank;
  logic [6:0] desc_word;

  assign desc_x = desc_bin[4:0];
  assign desc_y = desc_bin[9:5];
  assign desc_bank = {desc_y[0], desc_x[1:0] + desc_y[2:1]};
  assign desc_word = {desc_y[4:1], desc_x[4:2]};

  // REPLAY READ
  // Bins of banks 2m and 2m+1 share replay macro m, one half each. A macro reads
  // whenever one of its banks could be granted, so the read enable, which opens the
  // macro's clock gate, does not wait for the round robin. A read that no grant
  // takes is not used.
  logic [1:0] read_macro;
  logic read_half;
  logic [6:0] read_word;

  assign read_macro = desc_valid ? desc_bank[2:1] : take_bank[2:1];
  assign read_half = desc_valid ? desc_bank[0] : take_bank[0];
  assign read_word = desc_valid ? desc_word : take_addr;

  always_comb begin
    for (int m = 0; m < REPLAY_RAMS; m++) begin
      if (desc_valid) begin
        ram_read_enable[m] = has_credit & (desc_bank[2:1] == 2'(m));
      end else begin
        ram_read_enable[m] = has_credit & (flush_valid[2*m] | flush_valid[2*m+1]);
      end
      ram_read_addr[m] = read_word;
    end
  end

  // STAGE B INPUTS
  // The read data are only registered here. The bypass choice is made from the
  // stage registers, so no compare follows the macro outputs.
  logic [63:0] batch_word;
  logic newer_match;
  logic older_match;

  always_comb begin
    batch_word = '0;
    for (int k = 0; k < BANKS; k++) begin
      batch_word = batch_word | (flush_data[k] & {64{a_take[k]}});
    end
  end

  assign newer_match = b_valid & ~b_descriptor & (b_macro == a_macro) & (b_word == a_word);
  assign older_match = c_valid & ~c_descriptor & (c_macro == a_macro) & (c_word == a_word);

  // RECORD AND REPLAY UPDATE
  // A replay read on the edge of a write-back of the same word returns unknown data,
  // and one on the edge before returns the old word. Either way the whole word comes
  // from the bypass, since its other half belongs to the neighbouring bank's bin.
  logic [63:0] source;
  logic [31:0] half;
  logic [14:0] batches;
  logic [16:0] prims;
  logic [3:0] region_bits;
  logic drop;
  logic overflow;
  logic [31:0] updated_half;
  logic [63:0] written;
  logic [63:0] record_low;
  logic [63:0] descriptor_low;
  logic [23:0] offset;

  assign source = b_newer ? c_written : (b_older ? older_written : b_replay);
  assign half = b_half ? source[63:32] : source[31:0];
  assign batches = half[14:0];
  assign prims = half[31:15];

  assign region_bits = (list_stride > 4'(REGION_MAX)) ? 4'(REGION_MAX) : list_stride;
  assign drop = (batches >> region_bits) != '0;
  assign overflow = batches > (15'd1 << region_bits);

  // Both counts saturate, so a pass beyond 65,536 primitives cannot wrap a list.
  logic [17:0] prims_sum;
  logic [14:0] batches_next;
  logic [16:0] prims_next;

  assign prims_sum = {1'b0, prims} + 18'(b_count);
  assign prims_next = prims_sum[17] ? '1 : prims_sum[16:0];
  assign batches_next = (&batches) ? batches : batches + 15'd1;
  assign updated_half = {prims_next, batches_next};
  assign written = b_half ? {updated_half, source[31:0]} : {source[63:32], updated_half};

  // The batch count alone marks a saturated bin. A batch holds at most four primitives and each
  // pass starts from cleared counts, so the primitive count cannot saturate first.
  assign saturate = b_valid & ~b_descriptor & (&batches);

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      record_low[16*slot +: 16] = (b_count > 3'(slot)) ? b_batch[16*slot +: 16] : 16'd0;
    end
  end

  assign descriptor_low = {31'd0, overflow, prims, batches};

  // A kept batch has an index below 2^R, so the region offset needs no adder.
  assign offset = b_descriptor ? {14'd0, b_bin} : (({14'd0, b_bin} << region_bits) | {9'd0, batches});

  // REPLAY WRITE
  // The pass sequencer clears the replay words only while no flush is in the pipeline.
  always_comb begin
    for (int m = 0; m < REPLAY_RAMS; m++) begin
      if (replay_clear) begin
        ram_write_enable[m] = 1'b1;
        ram_write_addr[m] = replay_clear_addr;
        ram_write_data[m] = '0;
      end else begin
        ram_write_enable[m] = b_valid & ~b_descriptor & (b_macro == 2'(m));
        ram_write_addr[m] = b_word;
        ram_write_data[m] = written;
      end
      ram_write_mask[m] = '1;
    end
  end

  // CREDITS
  // A dropped batch gives its credit back on the edge where its write would have gone.
  logic spent;
  logic returned;
  logic [6:0] credit_total;
  logic credit_over;

  assign spent = grant;
  assign returned = c_valid & c_drop;
  assign credit_total = 7'(credits) + 7'(credit_in) + 7'(returned) - 7'(spent);
  assign credit_over = credit_total > 7'(CREDIT_MAX);

  // CONTROL REGISTERS
  logic control_clk;

  clock_gate u_cg_control (
    .clk(clk),
    .enable(1'b1),
    .reset(reset),
    .scan_en(scan_en),
    .test_enable(shift_enable[0]),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    l2_link_up <= reset ? 1'b0 : 1'b1;
    credit_in <= reset ? 1'b0 : l2_credit;
    credits <= reset ? '0 : (credit_over ? 6'(CREDIT_MAX) : credit_total[5:0]);
    credit_error <= reset ? 1'b0 : credit_over;
    a_valid <= reset ? 1'b0 : grant;
    b_valid <= reset ? 1'b0 : a_valid;
    c_valid <= reset ? 1'b0 : b_valid;
    l2_wr_valid <= reset ? 1'b0 : (c_valid & ~c_drop);
    desc_written <= reset ? 1'b0 : (c_valid & c_descriptor);
    batch_dropped <= reset ? 1'b0 : (c_valid & c_drop);
  end

  assign pipeline_empty = ~(a_valid | b_valid | c_valid | l2_wr_valid);

  // ROUND-ROBIN POINTER
  logic last_clk;

  clock_gate u_cg_last (
    .clk(clk),
    .enable(grant_flush),
    .reset(reset),
    .scan_en(scan_en),
    .test_enable(shift_enable[1]),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_bank <= reset ? 3'(BANKS - 1) : take_bank;
  end

  // STAGE A
  logic a_clk;

  clock_gate u_cg_a (
    .clk(clk),
    .enable(grant),
    .reset(reset),
    .scan_en(scan_en),
    .test_enable(shift_enable[2]),
    .gated_clk(a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_descriptor <= reset ? 1'b0 : grant_descriptor;
    a_take <= reset ? '0 : flush_take;
    a_bin <= reset ? '0 : (desc_valid ? desc_bin : take_bin);
    a_count <= reset ? '0 : take_count;
    a_macro <= reset ? '0 : read_macro;
    a_half <= reset ? 1'b0 : read_half;
    a_word <= reset ? '0 : read_word;
  end

  // STAGE B
  logic b_clk;

  clock_gate u_cg_b (
    .clk(clk),
    .enable(a_valid),
    .reset(reset),
    .scan_en(scan_en),
    .test_enable(shift_enable[3]),
    .gated_clk(b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_descriptor <= reset ? 1'b0 : a_descriptor;
    b_bin <= reset ? '0 : a_bin;
    b_count <= reset ? '0 : a_count;
    b_macro <= reset ? '0 : a_macro;
    b_half <= reset ? 1'b0 : a_half;
    b_word <= reset ? '0 : a_word;
    b_batch <= reset ? '0 : batch_word;
    b_replay <= reset ? '0 : ram_read_data[a_macro];
    b_newer <= reset ? 1'b0 : newer_match;
    b_older <= reset ? 1'b0 : older_match;
  end

  // STAGE C
  logic c_clk;

  clock_gate u_cg_c (
    .clk(clk),
    .enable(b_valid),
    .reset(reset),
    .scan_en(scan_en),
    .test_enable(shift_enable[0]),
    .gated_clk(c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_descriptor <= reset ? 1'b0 : b_descriptor;
    c_drop <= reset ? 1'b0 : (~b_descriptor & drop);
    c_low <= reset ? '0 : (b_descriptor ? descriptor_low : record_low);
    c_bin <= reset ? '0 : b_bin;
    c_count <= reset ? '0 : (b_descriptor ? 3'd0 : b_count);
    c_offset <= reset ? '0 : offset;
    c_written <= reset ? '0 : written;
    c_macro <= reset ? '0 : b_macro;
    c_word <= reset ? '0 : b_word;
  end

  // WORD WRITTEN TWO EDGES AGO
  logic older_clk;

  clock_gate u_cg_older (
    .clk(clk),
    .enable(c_valid & ~c_descriptor),
    .reset(reset),
    .scan_en(scan_en),
    .test_enable(shift_enable[1]),
    .gated_clk(older_clk)
  );

  always_ff @(posedge older_clk) begin
    older_written <= reset ? '0 : c_written;
  end

  // L2 WRITE
  logic output_clk;

  clock_gate u_cg_output (
    .clk(clk),
    .enable(c_valid & ~c_drop),
    .reset(reset),
    .scan_en(scan_en),
    .test_enable(shift_enable[2]),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    l2_wr_addr <= reset ? '0 : ((c_descriptor ? desc_base : list_base) + 28'(c_offset));
    l2_wr_data <= reset ? '0 : {51'd0, c_count, c_bin, c_low};
  end

  // CHECKS
  always_ff @(posedge control_clk) begin
    if (!reset) begin
      assert (!replay_clear || !(b_valid && !b_descriptor))
        else $error("replay clear during a flush write-back");
      assert (!grant || credits != '0)
        else $error("grant without a credit");
    end
  end

endmodule
