// Stretches the synchronized gclk reset so that the cfg_clk side always sees it.
module reset_hold (
  input  logic       clk,
  input  logic       reset_in,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       test_enable,
  output logic       reset_out
);

  logic       holding;
  logic [4:0] count;
  logic       hold_clk;

  // HOLD COUNTER
  // The reset stays high on the 32 edges after reset_in falls.
  clock_gate u_cg_hold (
    .clk(clk),
    .enable(holding),
    .reset(reset_in),
    .scan_en(scan_en),
    .test_enable(test_enable),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    holding <= reset_in ? 1'b1 : (count != 5'd31);
    count <= reset_in ? 5'd0 : count + 5'd1;
  end

  // TEST BYPASS
  // In test mode the reset pin drives the domain reset directly, so scan controls it. In function the
  // input joins the hold, so that the reset asserts on the first edge and only its release waits.
  assign reset_out = test_mode ? reset_in : (reset_in | holding);

endmodule
