// Phase count that staggers the four shift groups on successive tclk edges.
module shift_phase (
  input  logic       tclk,
  input  logic       scan_en,
  output logic [3:0] shift_enable
);

  // Every value of the two-bit count selects exactly one group, so each tclk edge in shift clocks one
  // group from any start state, and the count needs no reset.
  logic [1:0] phase;

  // The count sits on the ungated tclk pin and stays out of the chains, so it runs through shift. A tclk
  // edge with scan_en low selects group 0 for the next edge.
  always_ff @(posedge tclk) begin
    phase <= scan_en ? phase + 2'd1 : 2'd0;
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      shift_enable[group] = scan_en && phase == 2'(group);
    end
  end

endmodule
