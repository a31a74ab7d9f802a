module front_end_nco (
  input  logic [7:0]        step,
  output logic signed [9:0] sine,
  output logic signed [9:0] cosine
);

  logic [8:0] direct;
  logic [8:0] mirror;

  front_end_sine u_direct (
    .index(step[5:0]),
    .value(direct)
  );

  front_end_sine u_mirror (
    .index(~step[5:0]),
    .value(mirror)
  );

  // quadrant symmetry
  logic [8:0] sine_mag;
  logic [8:0] cosine_mag;

  assign sine_mag   = step[6] ? mirror : direct;
  assign cosine_mag = step[6] ? direct : mirror;
  assign sine       = step[7] ? -$signed({1'b0, sine_mag}) : $signed({1'b0, sine_mag});
  assign cosine     = (step[7] ^ step[6]) ? -$signed({1'b0, cosine_mag}) : $signed({1'b0, cosine_mag});

endmodule
