module vimba_core (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire clknet_0_clk;
 wire net1;
 wire net2;
 wire \u_unit/n1 ;

 sg13g2_buf_4 clkbuf_0_clk (.X(clknet_0_clk),
    .A(clk));
 sg13g2_inv_1 \u_unit/_1_  (.A(a),
    .Y(\u_unit/n1 ));
 sg13g2_dlygate4sd3_1 hold1 (.A(\u_unit/n1 ),
    .X(net1));
 sg13g2_buf_2 net_spare_7 (.A(net1),
    .X(net2));
 sg13g2_sdfrbpq_1 \u_unit/q_reg$_DFF_PN0_  (.CLK(clknet_0_clk),
    .D(net2),
    .SCD(y),
    .SCE(a),
    .RESET_B(a),
    .Q(y));
 sg13g2_fill_2 FILLER_0_0 ();
endmodule
