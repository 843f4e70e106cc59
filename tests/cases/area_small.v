module area_small (a,
    b,
    clk,
    en,
    rst_n,
    scan_en,
    y);
 input a;
 input b;
 input clk;
 input en;
 input rst_n;
 input scan_en;
 output y;

 wire [31:1] dout_open;
 wire a_buf;
 wire b_in;
 wire clknet_0;
 wire clknet_1;
 wire en_buf;
 wire engine_count;
 wire engine_state;
 wire gclk;
 wire mu0;
 wire mu1;
 wire mu1_fan;
 wire n_dout0;
 wire n_hold1;
 wire n_inc;
 wire n_mu0_d;
 wire n_mu0_q;
 wire n_mu1_d;
 wire n_mu1_n;
 wire n_mux_count;
 wire n_mux_mu0;
 wire n_nand;
 wire n_new;
 wire n_out;
 wire n_scan3;
 wire n_spare_lo;
 wire n_tie0;

 RM_IHPSG13_1P_256x32_c2_bm_bist \u_memory.u_sram.u_macro  (.A_CLK(clknet_1),
    .A_DOUT({dout_open[31], dout_open[30], dout_open[29], dout_open[28], dout_open[27], dout_open[26], dout_open[25], dout_open[24], dout_open[23], dout_open[22], dout_open[21], dout_open[20], dout_open[19], dout_open[18], dout_open[17], dout_open[16], dout_open[15], dout_open[14], dout_open[13], dout_open[12], dout_open[11], dout_open[10], dout_open[9], dout_open[8], dout_open[7], dout_open[6], dout_open[5], dout_open[4], dout_open[3], dout_open[2], dout_open[1], n_dout0}));
 sg13g2_sdfrbpq_1 \u_engine.state  (.CLK(gclk),
    .D(n_hold1),
    .Q(engine_state),
    .RESET_B(rst_n),
    .SCD(n_tie0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_engine.count  (.CLK(gclk),
    .D(n_mux_count),
    .Q(engine_count),
    .RESET_B(rst_n),
    .SCD(engine_state),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_interp.mu[0]  (.CLK(clknet_1),
    .D(n_mu0_d),
    .Q(mu0),
    .RESET_B(rst_n),
    .SCD(engine_count),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_interp.mu[1]  (.CLK(clknet_1),
    .D(n_mu1_d),
    .Q(mu1),
    .RESET_B(rst_n),
    .SCD(n_scan3),
    .SCE(scan_en));
 sg13g2_slgcp_1 \u_engine.u_clock_gate.u_cell  (.CLK(clknet_0),
    .GATE(n_nand),
    .GCLK(gclk),
    .SCE(scan_en));
 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet_0));
 sg13g2_buf_4 clkbuf_1_0__f_clk (.A(clknet_0),
    .X(clknet_1));
 sg13g2_nand2_1 _101_ (.A(a_buf),
    .B(n_dout0),
    .Y(n_nand));
 sg13g2_dlygate4sd3_1 hold1 (.A(n_nand),
    .X(n_hold1));
 sg13g2_mux2_1 _201_ (.A0(engine_count),
    .A1(n_inc),
    .S(en_buf),
    .X(n_mux_count));
 sg13g2_xor2_1 _202_ (.A(engine_count),
    .B(a_buf),
    .X(n_inc));
 sg13g2_mux2_1 _203_ (.A0(n_mu0_q),
    .A1(b_in),
    .S(en_buf),
    .X(n_mux_mu0));
 sg13g2_buf_1 _204_ (.A(mu0),
    .X(n_mu0_q));
 sg13g2_buf_2 rebuffer1 (.A(n_mux_mu0),
    .X(n_mu0_d));
 sg13g2_o21ai_1 _205_ (.A1(n_mu1_n),
    .A2(en_buf),
    .B1(n_new),
    .Y(n_mu1_d));
 sg13g2_inv_1 _206_ (.A(mu1_fan),
    .Y(n_mu1_n));
 sg13g2_buf_1 \u_interp.mu[1]_fanout_1  (.A(mu1),
    .X(mu1_fan));
 sg13g2_nand2_1 _207_ (.A(en_buf),
    .B(b_in),
    .Y(n_new));
 sg13g2_mux2_1 _208_ (.A0(a_buf),
    .A1(engine_state),
    .S(mu1_fan),
    .X(n_out));
 sg13g2_buf_1 output1 (.A(n_out),
    .X(y));
 sg13g2_buf_1 input1 (.A(b),
    .X(b_in));
 sg13g2_buf_4 _210_ (.A(a),
    .X(a_buf));
 sg13g2_buf_4 fanout1 (.A(en),
    .X(en_buf));
 sg13g2_buf_1 hold2 (.A(mu0),
    .X(n_scan3));
 sg13g2_tielo _220_ (.L_LO(n_tie0));
 sg13g2_nand2_1 spare_0_nand2_0 (.A(n_spare_lo),
    .B(n_spare_lo),
    .Y());
 sg13g2_tielo spare_0_tielo_0 (.L_LO(n_spare_lo));
 sg13g2_antennanp ANTENNA_1 (.A(n_nand));
endmodule
