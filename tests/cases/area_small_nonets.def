VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN area_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 200000 ) ;
COMPONENTS 32 ;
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
    - _210_ sg13g2_buf_4 + PLACED ( 430080 22680 ) N ;
    - fanout1 sg13g2_buf_4 + PLACED ( 430080 26460 ) FS ;
    - hold2 sg13g2_buf_1 + PLACED ( 490080 15120 ) N ;
    - _220_ sg13g2_tielo + PLACED ( 450240 26460 ) FS ;
    - spare_0_nand2_0 sg13g2_nand2_1 + FIXED ( 550080 26460 ) FS ;
    - spare_0_tielo_0 sg13g2_tielo + FIXED ( 555360 26460 ) FS ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 455040 22680 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 560160 26460 ) FS ;
    - FILLER_0_1 sg13g2_fill_1 + SOURCE DIST + PLACED ( 564000 26460 ) FS ;
    - FILLER_1_0 sg13g2_decap_4 + SOURCE DIST
      + PLACED ( 564480 26460 ) FS ;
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
END DESIGN
