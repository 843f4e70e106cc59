VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN area_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 200000 ) ;
COMPONENTS 18 ;
    - u_memory.u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10080 7560 ) N ;
    - u_engine.state sg13g2_sdfrbpq_1 ;
    - u_engine.count sg13g2_sdfrbpq_1 ;
    - u_interp.mu\[0\] sg13g2_sdfrbpq_1 ;
    - u_interp.mu\[1\] sg13g2_sdfrbpq_1 ;
    - u_engine.u_clock_gate.u_cell sg13g2_slgcp_1 ;
    - _101_ sg13g2_nand2_1 ;
    - _201_ sg13g2_mux2_1 ;
    - _202_ sg13g2_xor2_1 ;
    - _203_ sg13g2_mux2_1 ;
    - _204_ sg13g2_buf_1 ;
    - _205_ sg13g2_o21ai_1 ;
    - _206_ sg13g2_inv_1 ;
    - _207_ sg13g2_nand2_1 ;
    - _208_ sg13g2_mux2_1 ;
    - _210_ sg13g2_buf_2 ;
    - _211_ sg13g2_inv_1 ;
    - _220_ sg13g2_tielo ;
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
NETS 25 ;
    - VDD ( PIN VDD ) ( u_engine.state VDD ) ( u_engine.count VDD ) ( u_interp.mu\[0\] VDD )
      ( u_interp.mu\[1\] VDD ) + USE POWER ;
    - clk ( PIN clk ) ( u_engine.u_clock_gate.u_cell CLK ) ( u_interp.mu\[0\] CLK ) ( u_interp.mu\[1\] CLK )
      ( u_memory.u_sram.u_macro A_CLK ) + USE CLOCK ;
    - gclk ( u_engine.u_clock_gate.u_cell GCLK ) ( u_engine.state CLK ) ( u_engine.count CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( u_engine.state RESET_B ) ( u_engine.count RESET_B ) ( u_interp.mu\[0\] RESET_B )
      ( u_interp.mu\[1\] RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_engine.state SCE ) ( u_engine.count SCE ) ( u_interp.mu\[0\] SCE )
      ( u_interp.mu\[1\] SCE ) ( u_engine.u_clock_gate.u_cell SCE ) + USE SIGNAL ;
    - a ( PIN a ) ( _210_ A ) ( _211_ A ) + USE SIGNAL ;
    - a_buf ( _210_ X ) ( _101_ A ) ( _202_ B ) ( _208_ A0 ) + USE SIGNAL ;
    - b ( PIN b ) ( _203_ A1 ) ( _207_ B ) + USE SIGNAL ;
    - en ( PIN en ) ( _201_ S ) ( _203_ S ) ( _205_ A2 ) ( _207_ A ) + USE SIGNAL ;
    - n_dout0 ( u_memory.u_sram.u_macro A_DOUT[0] ) ( _101_ B ) + USE SIGNAL ;
    - n_nand ( _101_ Y ) ( u_engine.u_clock_gate.u_cell GATE ) ( u_engine.state D ) + USE SIGNAL ;
    - engine_state ( u_engine.state Q ) ( u_engine.count SCD ) ( _208_ A1 ) + USE SIGNAL ;
    - engine_count ( u_engine.count Q ) ( _201_ A0 ) ( _202_ A ) ( u_interp.mu\[0\] SCD ) + USE SIGNAL ;
    - n_inc ( _202_ X ) ( _201_ A1 ) + USE SIGNAL ;
    - n_mux_count ( _201_ X ) ( u_engine.count D ) + USE SIGNAL ;
    - mu0 ( u_interp.mu\[0\] Q ) ( _204_ A ) ( u_interp.mu\[1\] SCD ) + USE SIGNAL ;
    - n_mu0_q ( _204_ X ) ( _203_ A0 ) + USE SIGNAL ;
    - n_mux_mu0 ( _203_ X ) ( u_interp.mu\[0\] D ) + USE SIGNAL ;
    - mu1 ( u_interp.mu\[1\] Q ) ( _206_ A ) ( _208_ S ) + USE SIGNAL ;
    - n_mu1_n ( _206_ Y ) ( _205_ A1 ) + USE SIGNAL ;
    - n_new ( _207_ Y ) ( _205_ B1 ) + USE SIGNAL ;
    - n_mu1_d ( _205_ Y ) ( u_interp.mu\[1\] D ) + USE SIGNAL ;
    - y ( _208_ X ) ( PIN y ) + USE SIGNAL ;
    - n_tie0 ( _220_ L_LO ) ( u_engine.state SCD ) + USE SIGNAL ;
    - n_a_n ( _211_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
