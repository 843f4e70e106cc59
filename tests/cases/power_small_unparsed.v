module power_small (a,
    b,
    clk,
    rst_n,
    y);
 input a;
 input b;
 input clk;
 input rst_n;
 output y;

 wire _n1_;
 wire _n2_;
 wire _n3_;
 wire _n4_;
 wire _n5_;
 wire _n6_;
 wire _n8_;
 wire _n11_;
 wire clknet_0_clk;
 wire clknet_1_clk;
 wire gclk;
 wire \u_engine.busy ;
 wire \u_engine.state ;
 wire \u_interp.mu[0] ;
 wire \u_interp.mu[1] ;

 sg13g2_buf_8 clkbuf_0_clk (.X(clknet_0_clk),
    .A(clk));
 sg13g2_buf_1 _109_ (.X(clknet_1_clk),
    .A(clknet_0_clk));
 sg13g2_tielo _110_ (.L_LO(_n11_));
 sg13g2_slgcp_1 \u_engine.u_clock_gate.u_cell  (.GATE(_n5_),
    .SCE(_n11_),
    .CLK(clknet_0_clk),
    .GCLK(gclk));
 sg13g2_dfrbpq_1 \u_engine.state$_DFF_PN0_  (.Q(\u_engine.state ),
    .CLK(gclk),
    .RESET_B(rst_n),
    .D(_n1_));
 sg13g2_dfrbpq_1 \u_engine.busy$_DFF_PN0_  (.Q(\u_engine.busy ),
    .CLK(gclk),
    .RESET_B(rst_n),
    .D(_n2_));
 sg13g2_dfrbpq_1 \u_interp.mu[0]$_DFF_PN0_  (.Q(\u_interp.mu[0] ),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .D(_n3_));
 sg13g2_dfrbpq_1 \u_interp.mu[1]$_DFF_PN0_  (.Q(\u_interp.mu[1] ),
    .CLK(clknet_1_clk),
    .RESET_B(rst_n),
    .D(_n4_));
 sg13g2_nand2_1 _101_ (.Y(_n5_),
    .A(a),
    .B(\u_interp.mu[0] ));
 sg13g2_inv_1 _102_ (.Y(_n1_),
    .A(_n5_));
 sg13g2_xor2_1 _103_ (.X(_n3_),
    .A(_n5_),
    .B(\u_engine.state ));
 sg13g2_nor2_1 _104_ (.Y(_n6_),
    .A(b),
    .B(\u_engine.busy ));
 sg13g2_dlygate4sd3_1 hold1 (.X(_n4_),
    .A(_n6_));
 sg13g2_and2_1 _105_ (.X(_n2_),
    .A(\u_interp.mu[1] ),
    .B(\u_engine.state ));
 sg13g2_buf_1 output1 (.X(y),
    .A(_n2_));
 sg13g2_inv_1 _107_ (_n8_,
    a);
endmodule
