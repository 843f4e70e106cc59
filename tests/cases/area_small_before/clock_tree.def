VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN area_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 200000 ) ;
COMPONENTS 29 ;
    - u_memory.u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10080 7560 ) N ;
    - u_engine.state sg13g2_sdfrbpq_1 + PLACED ( 440160 7560 ) N ;
    - u_engine.count sg13g2_sdfrbpq_1 + PLACED ( 440160 11340 ) FS ;
    - u_interp.mu\[0\] sg13g2_sdfrbpq_1 + PLACED ( 480000 7560 ) N ;
    - u_interp.mu\[1\] sg13g2_sdfrbpq_1 + PLACED ( 480000 11340 ) FS ;
    - u_engine.u_clock_gate.u_cell sg13g2_slgcp_1 + PLACED ( 460320 15120 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 470400 18900 ) FS ;
    - clkbuf_1_0__f_clk sg13g2_buf_4 + PLACED ( 490080 18900 ) FS ;
    - _101_ sg13g2_nand2_1 + PLACED ( 450240 22680 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 440160 15120 ) N ;
    - _201_ sg13g2_mux2_1 + PLACED ( 460320 7560 ) N ;
    - _202_ sg13g2_xor2_1 + PLACED ( 460320 11340 ) FS ;
    - _203_ sg13g2_mux2_1 + PLACED ( 500160 7560 ) N ;
    - _204_ sg13g2_buf_1 + PLACED ( 500160 11340 ) FS ;
    - rebuffer1 sg13g2_buf_2 + PLACED ( 510240 7560 ) N ;
    - _205_ sg13g2_o21ai_1 + PLACED ( 510240 11340 ) FS ;
    - _206_ sg13g2_inv_1 + PLACED ( 515040 11340 ) FS ;
    - u_interp.mu\[1\]_fanout_1 sg13g2_buf_1 + PLACED ( 520320 11340 ) FS ;
    - _207_ sg13g2_nand2_1 + PLACED ( 520320 7560 ) N ;
    - _208_ sg13g2_mux2_1 + PLACED ( 530400 22680 ) N ;
    - output1 sg13g2_buf_1 + PLACED ( 580320 22680 ) N ;
    - input1 sg13g2_buf_1 + PLACED ( 420000 22680 ) N ;
    - _210_ sg13g2_buf_2 + PLACED ( 430080 22680 ) N ;
    - fanout1 sg13g2_buf_4 + PLACED ( 430080 26460 ) FS ;
    - hold2 sg13g2_buf_1 + PLACED ( 490080 15120 ) N ;
    - hold3 sg13g2_dlygate4sd1_1 + PLACED ( 494880 15120 ) N ;
    - _220_ sg13g2_tielo + PLACED ( 450240 26460 ) FS ;
    - spare_0_nand2_0 sg13g2_nand2_1 + FIXED ( 550080 26460 ) FS ;
    - spare_0_tielo_0 sg13g2_tielo + FIXED ( 555360 26460 ) FS ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -90000 ) ( 1100 90000 )
        + FIXED ( 300000 100000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 300000 199640 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 310080 199640 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 320160 360 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 360 22680 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 360 26460 ) N ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 360 30240 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 599640 22680 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) ( * VDD! ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 7560 ) ( 589920 7560 ) ;
END SPECIALNETS
NETS 34 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0_clk X ) ( u_engine.u_clock_gate.u_cell CLK ) ( clkbuf_1_0__f_clk A ) + USE CLOCK
      + ROUTED Metal2 ( 470880 19000 ) ( * 22000 )
      NEW Metal3 ( 470880 22000 ) ( 490560 * ) ;
    - clknet_1 ( clkbuf_1_0__f_clk X ) ( u_interp.mu\[0\] CLK ) ( u_interp.mu\[1\] CLK )
      ( u_memory.u_sram.u_macro A_CLK ) + USE CLOCK ;
    - gclk ( u_engine.u_clock_gate.u_cell GCLK ) ( u_engine.state CLK ) ( u_engine.count CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( u_engine.state RESET_B ) ( u_engine.count RESET_B ) ( u_interp.mu\[0\] RESET_B )
      ( u_interp.mu\[1\] RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_engine.state SCE ) ( u_engine.count SCE ) ( u_interp.mu\[0\] SCE )
      ( u_interp.mu\[1\] SCE ) ( u_engine.u_clock_gate.u_cell SCE ) + USE SIGNAL ;
    - a ( PIN a ) ( _210_ A ) + USE SIGNAL ;
    - a_buf ( _210_ X ) ( _101_ A ) ( _202_ B ) ( _208_ A0 ) + USE SIGNAL ;
    - b ( PIN b ) ( input1 A ) + USE SIGNAL ;
    - b_in ( input1 X ) ( _203_ A1 ) ( _207_ B ) + USE SIGNAL ;
    - en ( PIN en ) ( fanout1 A ) + USE SIGNAL ;
    - en_buf ( fanout1 X ) ( _201_ S ) ( _203_ S ) ( _205_ A2 ) ( _207_ A ) + USE SIGNAL ;
    - n_dout0 ( u_memory.u_sram.u_macro A_DOUT[0] ) ( _101_ B ) + USE SIGNAL ;
    - n_nand ( _101_ Y ) ( u_engine.u_clock_gate.u_cell GATE ) ( hold1 A ) + USE SIGNAL ;
    - n_hold1 ( hold1 X ) ( u_engine.state D ) + USE SIGNAL ;
    - engine_state ( u_engine.state Q ) ( u_engine.count SCD ) ( _208_ A1 ) + USE SIGNAL ;
    - engine_count ( u_engine.count Q ) ( _201_ A0 ) ( _202_ A ) ( u_interp.mu\[0\] SCD ) + USE SIGNAL ;
    - n_inc ( _202_ X ) ( _201_ A1 ) + USE SIGNAL ;
    - n_mux_count ( _201_ X ) ( u_engine.count D ) + USE SIGNAL ;
    - mu0 ( u_interp.mu\[0\] Q ) ( _204_ A ) ( hold2 A ) + USE SIGNAL ;
    - n_mu0_q ( _204_ X ) ( _203_ A0 ) + USE SIGNAL ;
    - n_mux_mu0 ( _203_ X ) ( rebuffer1 A ) + USE SIGNAL ;
    - n_mu0_d ( rebuffer1 X ) ( u_interp.mu\[0\] D ) + USE SIGNAL ;
    - n_scan2 ( hold2 X ) ( hold3 A ) + USE SIGNAL ;
    - n_scan3 ( hold3 X ) ( u_interp.mu\[1\] SCD ) + USE SIGNAL ;
    - mu1 ( u_interp.mu\[1\] Q ) ( u_interp.mu\[1\]_fanout_1 A ) + USE SIGNAL ;
    - mu1_fan ( u_interp.mu\[1\]_fanout_1 X ) ( _206_ A ) ( _208_ S ) + USE SIGNAL ;
    - n_mu1_n ( _206_ Y ) ( _205_ A1 ) + USE SIGNAL ;
    - n_new ( _207_ Y ) ( _205_ B1 ) + USE SIGNAL ;
    - n_mu1_d ( _205_ Y ) ( u_interp.mu\[1\] D ) + USE SIGNAL ;
    - n_out ( _208_ X ) ( output1 A ) + USE SIGNAL ;
    - y ( output1 X ) ( PIN y ) + USE SIGNAL ;
    - n_tie0 ( _220_ L_LO ) ( u_engine.state SCD ) + USE SIGNAL ;
    - n_spare_lo ( spare_0_tielo_0 L_LO ) ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
