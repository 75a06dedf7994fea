// Simulation model of the two-port 128x64 register file macro.
package fakeregfile_128x64_preload;
  int models = 0;  // instances whose path matches the preload plusarg
endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // PRELOAD PLUSARG
  // +replay_preload=INSTANCE:WORD:HALF:V0,V1,... makes the model whose path contains INSTANCE store the hex
  // value Vi in half HALF of word WORD in place of the i-th clear of that word (all-zero data, full mask).
  // Later writes behave as usual, and without the plusarg the model behaves as before.
  bit preload_given = 1'b0;
  bit preload_on = 1'b0;
  int preload_word = 0;
  int preload_half = 0;
  logic [31:0] preload_values [$];
  int preload_used = 0;
  int sweep = 0;  // words cleared in order from word 0 by the last writes
  int swept;
  logic clearing;
  logic preload_take;

  function automatic void split(input string text, input byte separator, output string parts [$]);
    int start = 0;
    parts.delete();
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == separator) begin
        parts.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic bit parse_number(input string text, input int base, output longint value);
    int digit;
    value = 0;
    if (text.len() == 0 || text.len() > 8) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) >= "0" && text.getc(i) <= "9") digit = text.getc(i) - "0";
      else if (base == 16 && text.getc(i) >= "a" && text.getc(i) <= "f") digit = text.getc(i) - "a" + 10;
      else if (base == 16 && text.getc(i) >= "A" && text.getc(i) <= "F") digit = text.getc(i) - "A" + 10;
      else return 1'b0;
      value = value * base + digit;
    end
    return 1'b1;
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // These stay out of the initial block, so that %m there names the model and not a block scope.
  string preload_text;
  string preload_fields [$];
  string preload_items [$];
  longint preload_number;
  bit preload_valid;

  initial begin
    if ($value$plusargs("replay_preload=%s", preload_text)) begin
      preload_given = 1'b1;
      split(preload_text, ":", preload_fields);
      preload_valid = preload_fields.size() == 4 && preload_fields[0].len() > 0;
      if (preload_valid) preload_valid = parse_number(preload_fields[1], 10, preload_number) && preload_number < 128;
      if (preload_valid) preload_word = int'(preload_number);
      if (preload_valid) preload_valid = parse_number(preload_fields[2], 10, preload_number) && preload_number < 2;
      if (preload_valid) preload_half = int'(preload_number);
      if (preload_valid) split(preload_fields[3], ",", preload_items);
      foreach (preload_items[i]) begin
        if (preload_valid) preload_valid = parse_number(preload_items[i], 16, preload_number);
        if (preload_valid) preload_values.push_back(32'(preload_number));
      end
      if (!preload_valid) begin
        $fatal(1, "+replay_preload=%s is not INSTANCE:WORD:HALF:V0,V1,... (WORD 0 to 127, HALF 0 or 1, hex values)",
               preload_text);
      end
      if (contains($sformatf("%m"), preload_fields[0])) begin
        preload_on = 1'b1;
        fakeregfile_128x64_preload::models++;
        if (fakeregfile_128x64_preload::models > 1) begin
          $fatal(1, "+replay_preload: %s matches more than one model, %m among them", preload_fields[0]);
        end
        $display("%m: word %0d half %0d takes %0d preloaded values", preload_word, preload_half, preload_values.size());
      end
    end
  end

  // CLEAR SWEEP
  // A clear of the word takes a value only when the writes just before it cleared every lower word in order,
  // so that a stray write from the random state of a gate-level start, before reset acts, cannot take one.
  assign clearing = wen_in && (wmask_in == '1) && (wdata_in == '0);
  assign swept = !clearing ? 0 : (waddr_in == 7'd0) ? 1 : (waddr_in == 7'(sweep)) ? sweep + 1 : 0;
  assign preload_take = preload_on && clearing && (waddr_in == 7'(preload_word)) && (swept == preload_word + 1)
                        && (preload_used < preload_values.size());

  always_ff @(posedge wclk) begin
    if (wen_in) sweep <= swept;
  end

  always @(posedge wclk) begin
    if (preload_given && clearing && (waddr_in == 7'(preload_word))) begin
      if (fakeregfile_128x64_preload::models == 0) begin
        $fatal(1, "+replay_preload: no model's path contains its instance");
      end
      if (preload_take) $display("%m: clear %0d of word %0d stores %h in half %0d", preload_used + 1, preload_word,
                                 preload_values[preload_used], preload_half);
    end
  end

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      if (preload_take) begin
        memory[waddr_in] <= {32'd0, preload_values[preload_used]} << (32 * preload_half);
        preload_used <= preload_used + 1;
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

  // READ PORT
  // The kit states nothing about a read of the word written on the same edge, so the model returns X.
  // Both clocks come from one gate in this design, so a high wclk at the read edge means the same edge.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && wclk && (waddr_in == raddr_in)) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
