module front_end_halfband (
  input  logic               odd,
  input  logic signed [11:0] z,
  input  logic signed [16:0] acc1,
  input  logic signed [16:0] acc2,
  input  logic signed [11:0] last,
  output logic signed [16:0] result,
  output logic signed [16:0] acc1_next,
  output logic signed [16:0] acc2_next,
  output logic signed [11:0] last_next
);

  logic signed [16:0] wide;
  logic signed [16:0] nine;

  assign wide   = 17'(z);
  assign nine   = (wide <<< 3) + wide;
  assign result = acc1 - wide;

  // odd samples give an output, even ones add the centre tap
  always_comb begin
    if (odd) begin
      acc1_next = acc2 + nine;
      acc2_next = nine - 17'(last);
      last_next = z;
    end else begin
      acc1_next = acc1;
      acc2_next = acc2 + (wide <<< 4);
      last_next = last;
    end
  end

endmodule
