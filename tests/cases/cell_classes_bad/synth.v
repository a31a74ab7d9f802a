module unit(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  sg13g2_inv_1 _1_ (.A(a), .Y(n1));
  sg13g2_dfrbpq_1 \q_reg$_DFF_PN0_  (.CLK(clk), .D(n1), .RESET_B(a), .Q(y));
endmodule

module vimba_core(clk, a, y);
  input clk;
  input a;
  output y;
  unit u_unit (.clk(clk), .a(a), .y(y));
endmodule
