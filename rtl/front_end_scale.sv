module front_end_scale (
  input  logic signed [16:0] value,
  input  logic [2:0]         gain,
  output logic signed [7:0]  scaled
);

  logic signed [19:0] times5;
  logic signed [26:0] shifted;
  logic signed [16:0] rounded;

  assign times5  = (20'(value) <<< 2) + 20'(value);
  assign shifted = 27'(times5) <<< gain;
  assign rounded = 17'((shifted + 27'sd512) >>> 10);

  always_comb begin
    if (rounded > 17'sd127) begin
      scaled = 8'sd127;
    end else if (rounded < -17'sd128) begin
      scaled = -8'sd128;
    end else begin
      scaled = 8'(rounded);
    end
  end

endmodule
