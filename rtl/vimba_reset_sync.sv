module vimba_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  input  logic rst_pin_n,
  output logic rst_out_n
);

  logic flop_rst_n;
  logic meta;
  logic sync_n;

  // in test mode the synchronizer's own flops are reset from the pin too,
  // because the request logic before it sits on the scan chains
  sg13g2_mux2_2 u_flop_reset (
    .A0(rst_in_n),
    .A1(rst_pin_n),
    .S (test_mode),
    .X (flop_rst_n)
  );

  // asserts at once, releases after two edges
  always_ff @(posedge clk or negedge flop_rst_n) begin
    if (!flop_rst_n) begin
      meta   <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta   <= 1'b1;
      sync_n <= meta;
    end
  end

  // in test mode every reset comes straight from the pin
  sg13g2_mux2_2 u_bypass (
    .A0(sync_n),
    .A1(rst_pin_n),
    .S (test_mode),
    .X (rst_out_n)
  );

endmodule
