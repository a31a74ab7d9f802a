// Clock gate with a test enable. The gate is also open while the bank's
// reset is asserted, so that every register behind it is clocked during
// reset as in a free-running bank; its asynchronous reset does not then
// depend on the reset's falling edge in simulation, where a reset held low
// from time zero has none.
module vimba_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  logic gate_enable;

  assign gate_enable = enable | ~rst_n;

  sg13g2_slgcp_1 u_icg (
    .CLK (clk),
    .GATE(gate_enable),
    .SCE (test_enable),
    .GCLK(clk_gated)
  );

endmodule
