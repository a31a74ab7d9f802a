module front_end_farrow (
  input  logic signed [10:0] qm,
  input  logic signed [10:0] q0,
  input  logic signed [10:0] q1,
  input  logic signed [10:0] q2,
  output logic signed [11:0] c1,
  output logic signed [14:0] c2,
  output logic signed [13:0] c3,
  output logic signed [11:0] q0x2
);

  logic signed [14:0] m;
  logic signed [14:0] a;
  logic signed [14:0] b;
  logic signed [14:0] c;
  logic signed [14:0] d;

  assign m = 15'(qm);
  assign a = 15'(q0);
  assign b = 15'(q1);
  assign c = 15'(q2);
  assign d = a - b;

  assign c1   = 12'(b - m);
  assign c2   = (m <<< 1) - (a <<< 2) - a + (b <<< 2) - c;
  assign c3   = 14'(c - m + (d <<< 1) + d);
  assign q0x2 = {q0, 1'b0};

endmodule
