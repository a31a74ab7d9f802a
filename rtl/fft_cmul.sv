module fft_cmul (
  input  logic               clk,
  input  logic signed [16:0] d_re,
  input  logic signed [16:0] d_im,
  input  logic signed [17:0] d_sum,
  input  logic signed [12:0] w_re,
  input  logic signed [12:0] w_diff,
  input  logic signed [12:0] w_sum,
  output logic signed [30:0] product_sum,
  output logic signed [29:0] product_re,
  output logic signed [29:0] product_im
);

  // three products, re = sum - im and im = sum + re in the next stage
  always_ff @(posedge clk) begin
    product_sum <= w_re * d_sum;
    product_re <= d_re * w_diff;
    product_im <= d_im * w_sum;
  end

endmodule
