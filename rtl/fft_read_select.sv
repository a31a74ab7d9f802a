module fft_read_select (
  input  logic         clk,
  input  logic [2:0]   channel,
  input  logic [255:0] capb_dout,
  output logic [31:0]  word
);

  always_ff @(posedge clk) begin
    word <= capb_dout[channel*32 +: 32];
  end

endmodule
