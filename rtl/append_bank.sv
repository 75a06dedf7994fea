// Append bank: the open batches of 72 bins in one batch macro and the queue of batches to flush.
module append_bank
  import knysna_bin_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [3:0] shift_enable,

  // HITS FROM THE CROSSBAR
  input  logic hit_valid,
  output logic hit_ready,
  input  logic [6:0] hit_addr,
  input  logic [15:0] hit_prim,

  // PASS CONTROL
  input  logic clear,
  input  logic drain,
  output logic drain_done,
  output logic input_idle,
  output logic queue_empty,

  // FLUSH QUEUE HEAD
  output logic flush_valid,
  output logic [6:0] flush_bin,
  output logic [2:0] flush_count,
  input  logic flush_take,
  output logic [63:0] flush_data,
  output logic pressed,

  // BATCH MACRO
  output logic ram_read_enable,
  output logic [6:0] ram_read_addr,
  input  logic [63:0] ram_read_data,
  output logic ram_write_enable,
  output logic [6:0] ram_write_addr,
  output logic [63:0] ram_write_data,
  output logic [63:0] ram_write_mask
);

  localparam int BINS = BINS_PER_BANK;
  localparam int WORDS = RAM_WORDS;
  localparam int SPARE_WORDS = WORDS - BINS;    // 56
  localparam int QUEUE_DEPTH = 64;
  localparam int PRESSED_QUEUE = 8;
  localparam int GROUPS = WORDS / 8;

  typedef struct packed {
    logic [6:0] word;
    logic [6:0] bin;
    logic [1:0] count_less_one;
  } entry_t;

  // STATE
  logic [1:0] fill [BINS];      // indices in the bin's open batch
  logic [6:0] word [BINS];      // macro word of the bin's open batch
  logic [WORDS-1:0] free_words;
  entry_t queue [QUEUE_DEPTH];
  logic [5:0] head;
  logic [5:0] tail;
  logic [6:0] queued;           // 0 to 64
  logic holds_entry;            // queued is not zero
  logic draining;
  logic [6:0] drain_bin;

  // TABLE SELECT
  // The drain walks the bins through the same select as the hits, since no hit
  // arrives while it runs.
  logic [6:0] select;
  logic [1:0] selected_fill;
  logic [6:0] selected_word;

  assign select = draining ? drain_bin : hit_addr;

  always_comb begin
    selected_fill = '0;
    selected_word = '0;
    for (int a = 0; a < BINS; a++) begin
      if (select == 7'(a)) begin
        selected_fill = selected_fill | fill[a];
        selected_word = selected_word | word[a];
      end
    end
  end

  // APPEND DECISION
  logic append;
  logic fills_batch;

  assign append = hit_valid & hit_ready;
  assign fills_batch = append & (selected_fill == 2'd3);

  assign ram_write_enable = append;
  assign ram_write_addr = selected_word;
  assign ram_write_data = {4{hit_prim}};

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      ram_write_mask[16*slot +: 16] = {16{selected_fill == 2'(slot)}};
    end
  end

  // DRAIN
  // A partial batch goes into the queue with its own word, so the drain needs queue
  // room but no free word. The bin keeps no batch until the next clear.
  logic queue_full;
  logic drain_push;
  logic drain_step;
  logic drain_last;

  assign queue_full = queued[6];
  assign drain_push = draining & (selected_fill != 2'd0) & ~queue_full;
  assign drain_step = draining & ((selected_fill == 2'd0) | ~queue_full);
  assign drain_last = drain_bin == 7'(BINS - 1);

  // FREE WORDS
  // The lowest free word is picked as a one-hot vector from tree reductions: a word
  // is picked when it is free and no lower word is. Its number is encoded for the
  // word table only, so the free words' own update needs no decoder.
  logic [GROUPS-1:0] group_free;
  logic [WORDS-1:0] spare_pick;
  logic [6:0] spare_word;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] = |free_words[8*g +: 8];
    end
  end

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      spare_pick[w] = free_words[w];
      for (int lower = 8 * (w / 8); lower < w; lower++) begin
        spare_pick[w] = spare_pick[w] & ~free_words[lower];
      end
      for (int g = 0; g < w / 8; g++) begin
        spare_pick[w] = spare_pick[w] & ~group_free[g];
      end
    end
  end

  always_comb begin
    spare_word = '0;
    for (int w = 0; w < WORDS; w++) begin
      spare_word = spare_word | ({7{spare_pick[w]}} & 7'(w));
    end
  end

  // QUEUE
  // The head entry is held in a register of its own, so the outputs to the flush
  // writer and the macro's read address come straight from flip-flops. On a pop it
  // loads the entry behind the head, or the new entry when none is behind it.
  entry_t head_entry;
  entry_t head_entry_next;
  entry_t second_entry;
  entry_t new_entry;
  entry_t pushed_entry;
  logic push;
  logic pop;
  logic [6:0] queued_next;

  assign second_entry = queue[head + 6'd1];

  always_comb begin
    if (pop) begin
      head_entry_next = (queued > 7'd1) ? second_entry : pushed_entry;
    end else begin
      head_entry_next = holds_entry ? head_entry : pushed_entry;
    end
  end

  assign push = fills_batch | drain_push;
  assign pop = flush_take;
  assign queued_next = queued + 7'(push) - 7'(pop);

  assign new_entry.word = selected_word;
  assign new_entry.bin = select;
  assign new_entry.count_less_one = draining ? (selected_fill - 2'd1) : 2'd3;

  // The entries and the head register take the new entry through this, which holds still unless a batch
  // goes into the queue, so that their inputs do not follow every hit. Neither reads it in another cycle.
  assign pushed_entry = push ? new_entry : '0;

  assign flush_valid = holds_entry;
  assign flush_bin = head_entry.bin;
  assign flush_count = {1'b0, head_entry.count_less_one} + 3'd1;

  // The head word is read on every edge while the queue holds an entry, so the read
  // data of a popped entry follow on the next cycle. A queued word is never written.
  assign ram_read_enable = flush_valid;
  assign ram_read_addr = head_entry.word;
  assign flush_data = ram_read_data;

  // READY AND STATUS
  // Bins own 72 of the 128 words, so 56 queued batches leave no free word. The
  // ready is registered and counts every append of this cycle as a full batch,
  // which keeps the table select off its path at the cost of a bubble at 55. A take
  // in this cycle is not counted, since it comes from the writer's grant over all
  // banks; it raises the ready a cycle later. It stays low for one cycle after the
  // drain, when no hit can come.
  logic hit_ready_next;
  logic draining_next;
  logic [6:0] queued_worst;

  assign draining_next = drain | (draining & ~(drain_step & drain_last));
  assign queued_worst = queued + 7'(append);
  assign hit_ready_next = clear | (~drain & ~draining & (queued_worst < 7'(SPARE_WORDS)));

  assign drain_done = ~draining & ~hit_valid;
  assign input_idle = ~hit_valid;
  assign queue_empty = ~flush_valid;

  // A bank with hits waiting and a growing queue is granted first, so that words
  // return to the banks that are taking hits.
  logic pressed_next;

  assign pressed_next = hit_valid & (queued >= 7'(PRESSED_QUEUE));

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
    hit_ready <= reset ? 1'b0 : hit_ready_next;
    pressed <= reset ? 1'b0 : pressed_next;
    draining <= reset ? 1'b0 : (~clear & draining_next);
    queued <= reset ? '0 : (clear ? '0 : queued_next);
    holds_entry <= reset ? 1'b0 : (~clear & (queued_next != '0));
    head_entry <= reset ? '0 : head_entry_next;
    head <= reset ? '0 : (clear ? '0 : head + 6'(pop));
    tail <= reset ? '0 : (clear ? '0 : tail + 6'(push));
  end

  // DRAIN POINTER
  logic drain_bin_clk;

  clock_gate u_cg_drain_bin (
    .clk(clk),
    .enable(drain | drain_step),
    .reset(reset),
    .scan_en(scan_en),
    .test_enable(shift_enable[1]),
    .gated_clk(drain_bin_clk)
  );

  always_ff @(posedge drain_bin_clk) begin
    drain_bin <= reset ? '0 : (drain ? '0 : drain_bin + 7'd1);
  end

  // FREE WORDS
  localparam logic [WORDS-1:0] FREE_AT_CLEAR = {{SPARE_WORDS{1'b1}}, {BINS{1'b0}}};

  logic free_clk;
  logic [WORDS-1:0] free_words_next;

  always_comb begin
    free_words_next = free_words & ~(spare_pick & {WORDS{fills_batch}});
    if (pop) begin
      free_words_next[head_entry.word] = 1'b1;
    end
  end

  // The gate opens while the queue holds an entry rather than on a take, which
  // keeps the grant's return path off the clock gate.
  clock_gate u_cg_free (
    .clk(clk),
    .enable(clear | fills_batch | holds_entry),
    .reset(reset),
    .scan_en(scan_en),
    .test_enable(shift_enable[2]),
    .gated_clk(free_clk)
  );

  always_ff @(posedge free_clk) begin
    free_words <= reset ? FREE_AT_CLEAR : (clear ? FREE_AT_CLEAR : free_words_next);
  end

  // TABLE AND QUEUE CLOCK
  // Each shift group's bin and entry gates hang below a gate of that group that opens only in a cycle
  // that can write a bin or an entry, so that the tree to those 136 gates is still in the others. Its
  // enable comes from registers, because this gate is clocked earlier than the gates below it. In shift
  // it stays open and the gates below it pick the group, because the layout gives each gate that clocks
  // scan flops its group after placement, which need not be this gate's.
  logic [3:0] table_clk;

  for (genvar g = 0; g < 4; g++) begin : g_table
    clock_gate u_cg_table (
      .clk(clk),
      .enable(clear | hit_valid | draining),
      .reset(reset),
      .scan_en(scan_en),
      .test_enable(scan_en),
      .gated_clk(table_clk[g])
    );
  end

  // BIN TABLES
  for (genvar a = 0; a < BINS; a++) begin : g_bin
    logic bin_clk;
    logic bin_load;
    logic [1:0] bin_fill;
    logic [6:0] bin_word;
    logic [1:0] fill_next;
    logic [6:0] word_next;

    assign bin_load = clear | ((append | drain_push) & (select == 7'(a)));

    always_comb begin
      if (clear) begin
        fill_next = 2'd0;
        word_next = 7'(a);
      end else if (append) begin
        fill_next = selected_fill + 2'd1;
        word_next = fills_batch ? spare_word : bin_word;
      end else begin
        fill_next = 2'd0;
        word_next = bin_word;
      end
    end

    clock_gate u_cg_bin (
      .clk(table_clk[a % 4]),
      .enable(bin_load),
      .reset(reset),
      .scan_en(scan_en),
      .test_enable(shift_enable[a % 4]),
      .gated_clk(bin_clk)
    );

    always_ff @(posedge bin_clk) begin
      bin_fill <= reset ? 2'd0 : fill_next;
      bin_word <= reset ? 7'(a) : word_next;
    end

    assign fill[a] = bin_fill;
    assign word[a] = bin_word;
  end

  // QUEUE ENTRIES
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;
    entry_t entry;

    clock_gate u_cg_entry (
      .clk(table_clk[(i + 1) % 4]),
      .enable(push & (tail == 6'(i))),
      .reset(reset),
      .scan_en(scan_en),
      .test_enable(shift_enable[(i + 1) % 4]),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= reset ? '0 : pushed_entry;
    end

    assign queue[i] = entry;
  end

  // CHECKS
  always_ff @(posedge control_clk) begin
    if (!reset) begin
      assert (!fills_batch || free_words != '0)
        else $error("bank %0d: full batch with no free word", BANK);
      assert (!push || pop || !queue_full)
        else $error("bank %0d: flush queue overflow", BANK);
      assert (!pop || flush_valid)
        else $error("bank %0d: flush taken from an empty queue", BANK);
      assert (!hit_valid || hit_addr < 7'(BINS))
        else $error("bank %0d: hit for bank address %0d", BANK, hit_addr);
    end
  end

endmodule
