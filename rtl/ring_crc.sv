module ring_crc (
  input  logic [47:0] data,
  output logic [7:0]  crc
);

  // x^8 + x^2 + x + 1, bit 47 first, initial value 0
  always_comb begin
    logic [7:0] state;
    logic       feedback;
    state = 8'h00;
    for (int index = 47; index >= 0; index--) begin
      feedback = state[7] ^ data[index];
      state = {state[6:0], 1'b0};
      state = state ^ {5'b00000, feedback, feedback, feedback};
    end
    crc = state;
  end

endmodule
