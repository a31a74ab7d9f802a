module sample_capture (
  input  logic       s_clk,
  input  logic       s_rst_n,
  input  logic       s_strobe,
  input  logic [9:0] s_data,
  output logic       word_toggle,
  output logic [2:0] word_slot,
  output logic       word_error,
  output logic [9:0] word_i,
  output logic [9:0] word_q
);

  // I half and strobe on the falling edge
  logic [9:0] fall_i;
  logic       fall_strobe;

  always_ff @(negedge s_clk or negedge s_rst_n) begin
    if (!s_rst_n) begin
      fall_i      <= '0;
      fall_strobe <= 1'b0;
    end else begin
      fall_i      <= s_data;
      fall_strobe <= s_strobe;
    end
  end

  // Q half, slot count and held word on the rising edge
  logic [2:0] slot_next;
  logic       started;
  logic       load;
  logic [2:0] slot;

  assign load = started | fall_strobe;
  assign slot = fall_strobe ? 3'd0 : slot_next;

  always_ff @(posedge s_clk or negedge s_rst_n) begin
    if (!s_rst_n) begin
      slot_next   <= '0;
      started     <= 1'b0;
      word_toggle <= 1'b0;
      word_slot   <= '0;
      word_error  <= 1'b0;
      word_i      <= '0;
      word_q      <= '0;
    end else if (load) begin
      slot_next   <= slot + 3'd1;
      started     <= 1'b1;
      word_toggle <= ~word_toggle;
      word_slot   <= slot;
      word_error  <= fall_strobe & started & (slot_next != 3'd0);
      word_i      <= fall_i;
      word_q      <= s_data;
    end
  end

endmodule
