module tracking_scale (
  input  logic signed [15:0] value,
  input  logic [3:0]         exponent,
  output logic signed [11:0] scaled
);

  logic signed [24:0] shifted;

  // brings the leading one of the largest differential carrier to bit 9
  always_comb begin
    if (exponent >= 4'd9) begin
      shifted = 25'(value) >>> (exponent - 4'd9);
    end else begin
      shifted = 25'(value) <<< (4'd9 - exponent);
    end
    if (shifted > 25'sd2047) begin
      scaled = 12'sd2047;
    end else if (shifted < -25'sd2048) begin
      scaled = -12'sd2048;
    end else begin
      scaled = shifted[11:0];
    end
  end

endmodule
