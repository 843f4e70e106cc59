# Written by make_chain_order_cases.py; do not edit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1635228 1168020 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 3344 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1152900 FS DO 3344 BY 1 STEP 480 0 ;
COMPONENTS 28 ;
    - core_9_0 sg13g2_sdfrbpq_1 + PLACED ( 1000080 670100 ) N ;
    - core_9_1 sg13g2_sdfrbp_1 + PLACED ( 1040400 670100 ) N ;
    - g_history\[0\].u_bank.u_sram RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - g_history\[1\].u_bank.u_sram RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 450240 11340 ) FS ;
    - g_history\[2\].u_bank.u_sram RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 10080 273380 ) N ;
    - g_history\[3\].u_bank.u_sram RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 450240 273380 ) N ;
    - u_param.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10080 1037900 ) N ;
    - core_0_0 sg13g2_sdfrbpq_1 + PLACED ( 1000080 500000 ) N ;
    - core_0_1 sg13g2_sdfrbpq_1 + PLACED ( 1040400 500000 ) N ;
    - core_1_0 sg13g2_sdfrbpq_1 + PLACED ( 1000080 518900 ) N ;
    - core_1_1 sg13g2_sdfrbpq_1 + PLACED ( 1040400 518900 ) N ;
    - core_2_0 sg13g2_sdfrbpq_1 + PLACED ( 1000080 537800 ) N ;
    - core_2_1 sg13g2_sdfrbpq_1 + PLACED ( 1040400 537800 ) N ;
    - core_3_0 sg13g2_sdfrbpq_1 + PLACED ( 1000080 556700 ) N ;
    - core_3_1 sg13g2_sdfrbpq_1 + PLACED ( 1040400 556700 ) N ;
    - core_4_0 sg13g2_sdfrbpq_1 + PLACED ( 1000080 575600 ) N ;
    - core_4_1 sg13g2_sdfrbpq_1 + PLACED ( 1040400 575600 ) N ;
    - core_5_0 sg13g2_sdfrbpq_1 + PLACED ( 1000080 594500 ) N ;
    - core_5_1 sg13g2_sdfrbpq_1 + PLACED ( 1040400 594500 ) N ;
    - core_6_0 sg13g2_sdfrbpq_1 + PLACED ( 1000080 613400 ) N ;
    - core_6_1 sg13g2_sdfrbpq_1 + PLACED ( 1040400 613400 ) N ;
    - core_7_0 sg13g2_sdfrbpq_1 + PLACED ( 1000080 632300 ) N ;
    - core_7_1 sg13g2_sdfrbpq_1 + PLACED ( 1040400 632300 ) N ;
    - core_8_0 sg13g2_sdfrbpq_1 + PLACED ( 1000080 651200 ) N ;
    - core_8_1 sg13g2_sdfrbpq_1 + PLACED ( 1040400 651200 ) N ;
    - axi_0_0 sg13g2_sdfrbpq_1 + PLACED ( 1200000 700000 ) N ;
    - tie_low sg13g2_tielo + PLACED ( 1100160 400000 ) N ;
    - tie_high sg13g2_tiehi + PLACED ( 1100160 403780 ) N ;
END COMPONENTS
PINS 34 ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 1106880 360 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 1116960 360 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 810480 1167660 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 815280 1167660 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + FIXED ( 360 200000 ) N ;
    - smp_ready + NET smp_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + FIXED ( 360 220000 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + FIXED ( 1634868 300000 ) N ;
    - fb_valid + NET fb_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 440160 1167660 ) N ;
    - fb_ready + NET fb_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 460320 1167660 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 830400 1167660 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 840480 1167660 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 895200 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 905280 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 925440 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 945600 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 965760 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 985920 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 1006080 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 1026240 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 1046400 360 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 1066560 360 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 1086720 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 915360 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 935520 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 955680 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 975840 360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 996000 360 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 1016160 360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 1036320 360 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 1056480 360 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 1076640 360 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 1096800 360 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal1 ( -1100 -572670 ) ( 1100 572670 ) + FIXED ( 23680 584010 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER TopMetal1 ( -1100 -572670 ) ( 1100 572670 ) + FIXED ( 61480 584010 ) N ;
END PINS
NETS 44 ;
    - scan_in[9]
      ( PIN scan_in[9] ) ( core_9_0 SCD )
      + USE SIGNAL ;
    - core_9_0_q
      ( core_9_0 Q ) ( core_9_1 SCD )
      + USE SIGNAL ;
    - core_9_1_q
      ( core_9_1 Q ) ( PIN scan_out[9] )
      + USE SIGNAL ;
    - clk
      ( core_9_0 CLK ) ( core_9_1 CLK )
      ( PIN clk ) ( core_0_0 CLK ) ( core_0_1 CLK ) ( core_1_0 CLK ) ( core_1_1 CLK ) ( core_2_0 CLK )
      ( core_2_1 CLK ) ( core_3_0 CLK ) ( core_3_1 CLK ) ( core_4_0 CLK ) ( core_4_1 CLK ) ( core_5_0 CLK )
      ( core_5_1 CLK ) ( core_6_0 CLK ) ( core_6_1 CLK ) ( core_7_0 CLK ) ( core_7_1 CLK ) ( core_8_0 CLK )
      ( core_8_1 CLK )
      + USE SIGNAL ;
    - axi_clk
      ( PIN axi_clk ) ( axi_0_0 CLK )
      + USE SIGNAL ;
    - scan_en
      ( core_9_0 SCE ) ( core_9_1 SCE )
      ( PIN scan_en ) ( core_0_0 SCE ) ( core_0_1 SCE ) ( core_1_0 SCE ) ( core_1_1 SCE ) ( core_2_0 SCE )
      ( core_2_1 SCE ) ( core_3_0 SCE ) ( core_3_1 SCE ) ( core_4_0 SCE ) ( core_4_1 SCE ) ( core_5_0 SCE )
      ( core_5_1 SCE ) ( core_6_0 SCE ) ( core_6_1 SCE ) ( core_7_0 SCE ) ( core_7_1 SCE ) ( core_8_0 SCE )
      ( core_8_1 SCE ) ( axi_0_0 SCE )
      + USE SIGNAL ;
    - scan_in[0]
      ( PIN scan_in[0] ) ( core_0_0 SCD )
      + USE SIGNAL ;
    - core_0_0_q
      ( core_0_0 Q ) ( core_0_1 SCD )
      + USE SIGNAL ;
    - core_0_1_q
      ( core_0_1 Q ) ( PIN scan_out[0] )
      + USE SIGNAL ;
    - scan_in[1]
      ( PIN scan_in[1] ) ( core_1_0 SCD )
      + USE SIGNAL ;
    - core_1_0_q
      ( core_1_0 Q ) ( core_1_1 SCD )
      + USE SIGNAL ;
    - core_1_1_q
      ( core_1_1 Q ) ( PIN scan_out[1] )
      + USE SIGNAL ;
    - scan_in[2]
      ( PIN scan_in[2] ) ( core_2_0 SCD )
      + USE SIGNAL ;
    - core_2_0_q
      ( core_2_0 Q ) ( core_2_1 SCD )
      + USE SIGNAL ;
    - core_2_1_q
      ( core_2_1 Q ) ( PIN scan_out[2] )
      + USE SIGNAL ;
    - scan_in[3]
      ( PIN scan_in[3] ) ( core_3_0 SCD )
      + USE SIGNAL ;
    - core_3_0_q
      ( core_3_0 Q ) ( core_3_1 SCD )
      + USE SIGNAL ;
    - core_3_1_q
      ( core_3_1 Q ) ( PIN scan_out[3] )
      + USE SIGNAL ;
    - scan_in[4]
      ( PIN scan_in[4] ) ( core_4_0 SCD )
      + USE SIGNAL ;
    - core_4_0_q
      ( core_4_0 Q ) ( core_4_1 SCD )
      + USE SIGNAL ;
    - core_4_1_q
      ( core_4_1 Q ) ( PIN scan_out[4] )
      + USE SIGNAL ;
    - scan_in[5]
      ( PIN scan_in[5] ) ( core_5_0 SCD )
      + USE SIGNAL ;
    - core_5_0_q
      ( core_5_0 Q ) ( core_5_1 SCD )
      + USE SIGNAL ;
    - core_5_1_q
      ( core_5_1 Q ) ( PIN scan_out[5] )
      + USE SIGNAL ;
    - scan_in[6]
      ( PIN scan_in[6] ) ( core_6_0 SCD )
      + USE SIGNAL ;
    - core_6_0_q
      ( core_6_0 Q ) ( core_6_1 SCD )
      + USE SIGNAL ;
    - core_6_1_q
      ( core_6_1 Q ) ( PIN scan_out[6] )
      + USE SIGNAL ;
    - scan_in[7]
      ( PIN scan_in[7] ) ( core_7_0 SCD )
      + USE SIGNAL ;
    - core_7_0_q
      ( core_7_0 Q ) ( core_7_1 SCD )
      + USE SIGNAL ;
    - core_7_1_q
      ( core_7_1 Q ) ( PIN scan_out[7] )
      + USE SIGNAL ;
    - scan_in[8]
      ( PIN scan_in[8] ) ( core_8_0 SCD )
      + USE SIGNAL ;
    - core_8_0_q
      ( core_8_0 Q ) ( core_8_1 SCD ) ( core_8_1 D )
      + USE SIGNAL ;
    - core_8_1_q
      ( core_8_1 Q ) ( PIN scan_out[8] )
      + USE SIGNAL ;
    - scan_in[10]
      ( PIN scan_in[10] ) ( axi_0_0 SCD )
      + USE SIGNAL ;
    - axi_0_0_q
      ( axi_0_0 Q ) ( PIN scan_out[10] ) ( core_8_0 D )
      + USE SIGNAL ;
    - tie_low_net
      ( core_9_1 D )
      ( tie_low L_LO ) ( g_history\[0\].u_bank.u_sram A_BIST_CLK ) ( g_history\[0\].u_bank.u_sram A_BIST_EN ) ( g_history\[0\].u_bank.u_sram A_BIST_MEN ) ( g_history\[0\].u_bank.u_sram A_BIST_WEN ) ( g_history\[0\].u_bank.u_sram A_BIST_REN )
      ( g_history\[0\].u_bank.u_sram B_BIST_CLK ) ( g_history\[0\].u_bank.u_sram B_BIST_EN ) ( g_history\[0\].u_bank.u_sram B_BIST_MEN ) ( g_history\[0\].u_bank.u_sram B_BIST_WEN ) ( g_history\[0\].u_bank.u_sram B_BIST_REN ) ( g_history\[0\].u_bank.u_sram A_BIST_ADDR[0] )
      ( g_history\[0\].u_bank.u_sram A_BIST_ADDR[1] ) ( g_history\[0\].u_bank.u_sram A_BIST_ADDR[2] ) ( g_history\[0\].u_bank.u_sram A_BIST_ADDR[3] ) ( g_history\[0\].u_bank.u_sram A_BIST_ADDR[4] ) ( g_history\[0\].u_bank.u_sram A_BIST_ADDR[5] ) ( g_history\[0\].u_bank.u_sram A_BIST_ADDR[6] )
      ( g_history\[0\].u_bank.u_sram A_BIST_ADDR[7] ) ( g_history\[0\].u_bank.u_sram B_BIST_ADDR[0] ) ( g_history\[0\].u_bank.u_sram B_BIST_ADDR[1] ) ( g_history\[0\].u_bank.u_sram B_BIST_ADDR[2] ) ( g_history\[0\].u_bank.u_sram B_BIST_ADDR[3] ) ( g_history\[0\].u_bank.u_sram B_BIST_ADDR[4] )
      ( g_history\[0\].u_bank.u_sram B_BIST_ADDR[5] ) ( g_history\[0\].u_bank.u_sram B_BIST_ADDR[6] ) ( g_history\[0\].u_bank.u_sram B_BIST_ADDR[7] ) ( g_history\[0\].u_bank.u_sram A_BIST_DIN[0] ) ( g_history\[0\].u_bank.u_sram A_BIST_DIN[1] ) ( g_history\[0\].u_bank.u_sram A_BIST_DIN[2] )
      ( g_history\[0\].u_bank.u_sram A_BIST_DIN[3] ) ( g_history\[0\].u_bank.u_sram A_BIST_DIN[4] ) ( g_history\[0\].u_bank.u_sram A_BIST_DIN[5] ) ( g_history\[0\].u_bank.u_sram A_BIST_DIN[6] ) ( g_history\[0\].u_bank.u_sram A_BIST_DIN[7] ) ( g_history\[0\].u_bank.u_sram A_BIST_DIN[8] )
      ( g_history\[0\].u_bank.u_sram A_BIST_DIN[9] ) ( g_history\[0\].u_bank.u_sram A_BIST_DIN[10] ) ( g_history\[0\].u_bank.u_sram A_BIST_DIN[11] ) ( g_history\[0\].u_bank.u_sram A_BIST_DIN[12] ) ( g_history\[0\].u_bank.u_sram A_BIST_DIN[13] ) ( g_history\[0\].u_bank.u_sram A_BIST_DIN[14] )
      ( g_history\[0\].u_bank.u_sram A_BIST_DIN[15] ) ( g_history\[0\].u_bank.u_sram A_BIST_BM[0] ) ( g_history\[0\].u_bank.u_sram A_BIST_BM[1] ) ( g_history\[0\].u_bank.u_sram A_BIST_BM[2] ) ( g_history\[0\].u_bank.u_sram A_BIST_BM[3] ) ( g_history\[0\].u_bank.u_sram A_BIST_BM[4] )
      ( g_history\[0\].u_bank.u_sram A_BIST_BM[5] ) ( g_history\[0\].u_bank.u_sram A_BIST_BM[6] ) ( g_history\[0\].u_bank.u_sram A_BIST_BM[7] ) ( g_history\[0\].u_bank.u_sram A_BIST_BM[8] ) ( g_history\[0\].u_bank.u_sram A_BIST_BM[9] ) ( g_history\[0\].u_bank.u_sram A_BIST_BM[10] )
      ( g_history\[0\].u_bank.u_sram A_BIST_BM[11] ) ( g_history\[0\].u_bank.u_sram A_BIST_BM[12] ) ( g_history\[0\].u_bank.u_sram A_BIST_BM[13] ) ( g_history\[0\].u_bank.u_sram A_BIST_BM[14] ) ( g_history\[0\].u_bank.u_sram A_BIST_BM[15] ) ( g_history\[0\].u_bank.u_sram B_BIST_DIN[0] )
      ( g_history\[0\].u_bank.u_sram B_BIST_DIN[1] ) ( g_history\[0\].u_bank.u_sram B_BIST_DIN[2] ) ( g_history\[0\].u_bank.u_sram B_BIST_DIN[3] ) ( g_history\[0\].u_bank.u_sram B_BIST_DIN[4] ) ( g_history\[0\].u_bank.u_sram B_BIST_DIN[5] ) ( g_history\[0\].u_bank.u_sram B_BIST_DIN[6] )
      ( g_history\[0\].u_bank.u_sram B_BIST_DIN[7] ) ( g_history\[0\].u_bank.u_sram B_BIST_DIN[8] ) ( g_history\[0\].u_bank.u_sram B_BIST_DIN[9] ) ( g_history\[0\].u_bank.u_sram B_BIST_DIN[10] ) ( g_history\[0\].u_bank.u_sram B_BIST_DIN[11] ) ( g_history\[0\].u_bank.u_sram B_BIST_DIN[12] )
      ( g_history\[0\].u_bank.u_sram B_BIST_DIN[13] ) ( g_history\[0\].u_bank.u_sram B_BIST_DIN[14] ) ( g_history\[0\].u_bank.u_sram B_BIST_DIN[15] ) ( g_history\[0\].u_bank.u_sram B_BIST_BM[0] ) ( g_history\[0\].u_bank.u_sram B_BIST_BM[1] ) ( g_history\[0\].u_bank.u_sram B_BIST_BM[2] )
      ( g_history\[0\].u_bank.u_sram B_BIST_BM[3] ) ( g_history\[0\].u_bank.u_sram B_BIST_BM[4] ) ( g_history\[0\].u_bank.u_sram B_BIST_BM[5] ) ( g_history\[0\].u_bank.u_sram B_BIST_BM[6] ) ( g_history\[0\].u_bank.u_sram B_BIST_BM[7] ) ( g_history\[0\].u_bank.u_sram B_BIST_BM[8] )
      ( g_history\[0\].u_bank.u_sram B_BIST_BM[9] ) ( g_history\[0\].u_bank.u_sram B_BIST_BM[10] ) ( g_history\[0\].u_bank.u_sram B_BIST_BM[11] ) ( g_history\[0\].u_bank.u_sram B_BIST_BM[12] ) ( g_history\[0\].u_bank.u_sram B_BIST_BM[13] ) ( g_history\[0\].u_bank.u_sram B_BIST_BM[14] )
      ( g_history\[0\].u_bank.u_sram B_BIST_BM[15] ) ( g_history\[1\].u_bank.u_sram A_BIST_CLK ) ( g_history\[1\].u_bank.u_sram A_BIST_EN ) ( g_history\[1\].u_bank.u_sram A_BIST_MEN ) ( g_history\[1\].u_bank.u_sram A_BIST_WEN ) ( g_history\[1\].u_bank.u_sram A_BIST_REN )
      ( g_history\[1\].u_bank.u_sram B_BIST_CLK ) ( g_history\[1\].u_bank.u_sram B_BIST_EN ) ( g_history\[1\].u_bank.u_sram B_BIST_MEN ) ( g_history\[1\].u_bank.u_sram B_BIST_WEN ) ( g_history\[1\].u_bank.u_sram B_BIST_REN ) ( g_history\[1\].u_bank.u_sram A_BIST_ADDR[0] )
      ( g_history\[1\].u_bank.u_sram A_BIST_ADDR[1] ) ( g_history\[1\].u_bank.u_sram A_BIST_ADDR[2] ) ( g_history\[1\].u_bank.u_sram A_BIST_ADDR[3] ) ( g_history\[1\].u_bank.u_sram A_BIST_ADDR[4] ) ( g_history\[1\].u_bank.u_sram A_BIST_ADDR[5] ) ( g_history\[1\].u_bank.u_sram A_BIST_ADDR[6] )
      ( g_history\[1\].u_bank.u_sram A_BIST_ADDR[7] ) ( g_history\[1\].u_bank.u_sram B_BIST_ADDR[0] ) ( g_history\[1\].u_bank.u_sram B_BIST_ADDR[1] ) ( g_history\[1\].u_bank.u_sram B_BIST_ADDR[2] ) ( g_history\[1\].u_bank.u_sram B_BIST_ADDR[3] ) ( g_history\[1\].u_bank.u_sram B_BIST_ADDR[4] )
      ( g_history\[1\].u_bank.u_sram B_BIST_ADDR[5] ) ( g_history\[1\].u_bank.u_sram B_BIST_ADDR[6] ) ( g_history\[1\].u_bank.u_sram B_BIST_ADDR[7] ) ( g_history\[1\].u_bank.u_sram A_BIST_DIN[0] ) ( g_history\[1\].u_bank.u_sram A_BIST_DIN[1] ) ( g_history\[1\].u_bank.u_sram A_BIST_DIN[2] )
      ( g_history\[1\].u_bank.u_sram A_BIST_DIN[3] ) ( g_history\[1\].u_bank.u_sram A_BIST_DIN[4] ) ( g_history\[1\].u_bank.u_sram A_BIST_DIN[5] ) ( g_history\[1\].u_bank.u_sram A_BIST_DIN[6] ) ( g_history\[1\].u_bank.u_sram A_BIST_DIN[7] ) ( g_history\[1\].u_bank.u_sram A_BIST_DIN[8] )
      ( g_history\[1\].u_bank.u_sram A_BIST_DIN[9] ) ( g_history\[1\].u_bank.u_sram A_BIST_DIN[10] ) ( g_history\[1\].u_bank.u_sram A_BIST_DIN[11] ) ( g_history\[1\].u_bank.u_sram A_BIST_DIN[12] ) ( g_history\[1\].u_bank.u_sram A_BIST_DIN[13] ) ( g_history\[1\].u_bank.u_sram A_BIST_DIN[14] )
      ( g_history\[1\].u_bank.u_sram A_BIST_DIN[15] ) ( g_history\[1\].u_bank.u_sram A_BIST_BM[0] ) ( g_history\[1\].u_bank.u_sram A_BIST_BM[1] ) ( g_history\[1\].u_bank.u_sram A_BIST_BM[2] ) ( g_history\[1\].u_bank.u_sram A_BIST_BM[3] ) ( g_history\[1\].u_bank.u_sram A_BIST_BM[4] )
      ( g_history\[1\].u_bank.u_sram A_BIST_BM[5] ) ( g_history\[1\].u_bank.u_sram A_BIST_BM[6] ) ( g_history\[1\].u_bank.u_sram A_BIST_BM[7] ) ( g_history\[1\].u_bank.u_sram A_BIST_BM[8] ) ( g_history\[1\].u_bank.u_sram A_BIST_BM[9] ) ( g_history\[1\].u_bank.u_sram A_BIST_BM[10] )
      ( g_history\[1\].u_bank.u_sram A_BIST_BM[11] ) ( g_history\[1\].u_bank.u_sram A_BIST_BM[12] ) ( g_history\[1\].u_bank.u_sram A_BIST_BM[13] ) ( g_history\[1\].u_bank.u_sram A_BIST_BM[14] ) ( g_history\[1\].u_bank.u_sram A_BIST_BM[15] ) ( g_history\[1\].u_bank.u_sram B_BIST_DIN[0] )
      ( g_history\[1\].u_bank.u_sram B_BIST_DIN[1] ) ( g_history\[1\].u_bank.u_sram B_BIST_DIN[2] ) ( g_history\[1\].u_bank.u_sram B_BIST_DIN[3] ) ( g_history\[1\].u_bank.u_sram B_BIST_DIN[4] ) ( g_history\[1\].u_bank.u_sram B_BIST_DIN[5] ) ( g_history\[1\].u_bank.u_sram B_BIST_DIN[6] )
      ( g_history\[1\].u_bank.u_sram B_BIST_DIN[7] ) ( g_history\[1\].u_bank.u_sram B_BIST_DIN[8] ) ( g_history\[1\].u_bank.u_sram B_BIST_DIN[9] ) ( g_history\[1\].u_bank.u_sram B_BIST_DIN[10] ) ( g_history\[1\].u_bank.u_sram B_BIST_DIN[11] ) ( g_history\[1\].u_bank.u_sram B_BIST_DIN[12] )
      ( g_history\[1\].u_bank.u_sram B_BIST_DIN[13] ) ( g_history\[1\].u_bank.u_sram B_BIST_DIN[14] ) ( g_history\[1\].u_bank.u_sram B_BIST_DIN[15] ) ( g_history\[1\].u_bank.u_sram B_BIST_BM[0] ) ( g_history\[1\].u_bank.u_sram B_BIST_BM[1] ) ( g_history\[1\].u_bank.u_sram B_BIST_BM[2] )
      ( g_history\[1\].u_bank.u_sram B_BIST_BM[3] ) ( g_history\[1\].u_bank.u_sram B_BIST_BM[4] ) ( g_history\[1\].u_bank.u_sram B_BIST_BM[5] ) ( g_history\[1\].u_bank.u_sram B_BIST_BM[6] ) ( g_history\[1\].u_bank.u_sram B_BIST_BM[7] ) ( g_history\[1\].u_bank.u_sram B_BIST_BM[8] )
      ( g_history\[1\].u_bank.u_sram B_BIST_BM[9] ) ( g_history\[1\].u_bank.u_sram B_BIST_BM[10] ) ( g_history\[1\].u_bank.u_sram B_BIST_BM[11] ) ( g_history\[1\].u_bank.u_sram B_BIST_BM[12] ) ( g_history\[1\].u_bank.u_sram B_BIST_BM[13] ) ( g_history\[1\].u_bank.u_sram B_BIST_BM[14] )
      ( g_history\[1\].u_bank.u_sram B_BIST_BM[15] ) ( g_history\[2\].u_bank.u_sram A_BIST_CLK ) ( g_history\[2\].u_bank.u_sram A_BIST_EN ) ( g_history\[2\].u_bank.u_sram A_BIST_MEN ) ( g_history\[2\].u_bank.u_sram A_BIST_WEN ) ( g_history\[2\].u_bank.u_sram A_BIST_REN )
      ( g_history\[2\].u_bank.u_sram B_BIST_CLK ) ( g_history\[2\].u_bank.u_sram B_BIST_EN ) ( g_history\[2\].u_bank.u_sram B_BIST_MEN ) ( g_history\[2\].u_bank.u_sram B_BIST_WEN ) ( g_history\[2\].u_bank.u_sram B_BIST_REN ) ( g_history\[2\].u_bank.u_sram A_BIST_ADDR[0] )
      ( g_history\[2\].u_bank.u_sram A_BIST_ADDR[1] ) ( g_history\[2\].u_bank.u_sram A_BIST_ADDR[2] ) ( g_history\[2\].u_bank.u_sram A_BIST_ADDR[3] ) ( g_history\[2\].u_bank.u_sram A_BIST_ADDR[4] ) ( g_history\[2\].u_bank.u_sram A_BIST_ADDR[5] ) ( g_history\[2\].u_bank.u_sram A_BIST_ADDR[6] )
      ( g_history\[2\].u_bank.u_sram A_BIST_ADDR[7] ) ( g_history\[2\].u_bank.u_sram B_BIST_ADDR[0] ) ( g_history\[2\].u_bank.u_sram B_BIST_ADDR[1] ) ( g_history\[2\].u_bank.u_sram B_BIST_ADDR[2] ) ( g_history\[2\].u_bank.u_sram B_BIST_ADDR[3] ) ( g_history\[2\].u_bank.u_sram B_BIST_ADDR[4] )
      ( g_history\[2\].u_bank.u_sram B_BIST_ADDR[5] ) ( g_history\[2\].u_bank.u_sram B_BIST_ADDR[6] ) ( g_history\[2\].u_bank.u_sram B_BIST_ADDR[7] ) ( g_history\[2\].u_bank.u_sram A_BIST_DIN[0] ) ( g_history\[2\].u_bank.u_sram A_BIST_DIN[1] ) ( g_history\[2\].u_bank.u_sram A_BIST_DIN[2] )
      ( g_history\[2\].u_bank.u_sram A_BIST_DIN[3] ) ( g_history\[2\].u_bank.u_sram A_BIST_DIN[4] ) ( g_history\[2\].u_bank.u_sram A_BIST_DIN[5] ) ( g_history\[2\].u_bank.u_sram A_BIST_DIN[6] ) ( g_history\[2\].u_bank.u_sram A_BIST_DIN[7] ) ( g_history\[2\].u_bank.u_sram A_BIST_DIN[8] )
      ( g_history\[2\].u_bank.u_sram A_BIST_DIN[9] ) ( g_history\[2\].u_bank.u_sram A_BIST_DIN[10] ) ( g_history\[2\].u_bank.u_sram A_BIST_DIN[11] ) ( g_history\[2\].u_bank.u_sram A_BIST_DIN[12] ) ( g_history\[2\].u_bank.u_sram A_BIST_DIN[13] ) ( g_history\[2\].u_bank.u_sram A_BIST_DIN[14] )
      ( g_history\[2\].u_bank.u_sram A_BIST_DIN[15] ) ( g_history\[2\].u_bank.u_sram A_BIST_BM[0] ) ( g_history\[2\].u_bank.u_sram A_BIST_BM[1] ) ( g_history\[2\].u_bank.u_sram A_BIST_BM[2] ) ( g_history\[2\].u_bank.u_sram A_BIST_BM[3] ) ( g_history\[2\].u_bank.u_sram A_BIST_BM[4] )
      ( g_history\[2\].u_bank.u_sram A_BIST_BM[5] ) ( g_history\[2\].u_bank.u_sram A_BIST_BM[6] ) ( g_history\[2\].u_bank.u_sram A_BIST_BM[7] ) ( g_history\[2\].u_bank.u_sram A_BIST_BM[8] ) ( g_history\[2\].u_bank.u_sram A_BIST_BM[9] ) ( g_history\[2\].u_bank.u_sram A_BIST_BM[10] )
      ( g_history\[2\].u_bank.u_sram A_BIST_BM[11] ) ( g_history\[2\].u_bank.u_sram A_BIST_BM[12] ) ( g_history\[2\].u_bank.u_sram A_BIST_BM[13] ) ( g_history\[2\].u_bank.u_sram A_BIST_BM[14] ) ( g_history\[2\].u_bank.u_sram A_BIST_BM[15] ) ( g_history\[2\].u_bank.u_sram B_BIST_DIN[0] )
      ( g_history\[2\].u_bank.u_sram B_BIST_DIN[1] ) ( g_history\[2\].u_bank.u_sram B_BIST_DIN[2] ) ( g_history\[2\].u_bank.u_sram B_BIST_DIN[3] ) ( g_history\[2\].u_bank.u_sram B_BIST_DIN[4] ) ( g_history\[2\].u_bank.u_sram B_BIST_DIN[5] ) ( g_history\[2\].u_bank.u_sram B_BIST_DIN[6] )
      ( g_history\[2\].u_bank.u_sram B_BIST_DIN[7] ) ( g_history\[2\].u_bank.u_sram B_BIST_DIN[8] ) ( g_history\[2\].u_bank.u_sram B_BIST_DIN[9] ) ( g_history\[2\].u_bank.u_sram B_BIST_DIN[10] ) ( g_history\[2\].u_bank.u_sram B_BIST_DIN[11] ) ( g_history\[2\].u_bank.u_sram B_BIST_DIN[12] )
      ( g_history\[2\].u_bank.u_sram B_BIST_DIN[13] ) ( g_history\[2\].u_bank.u_sram B_BIST_DIN[14] ) ( g_history\[2\].u_bank.u_sram B_BIST_DIN[15] ) ( g_history\[2\].u_bank.u_sram B_BIST_BM[0] ) ( g_history\[2\].u_bank.u_sram B_BIST_BM[1] ) ( g_history\[2\].u_bank.u_sram B_BIST_BM[2] )
      ( g_history\[2\].u_bank.u_sram B_BIST_BM[3] ) ( g_history\[2\].u_bank.u_sram B_BIST_BM[4] ) ( g_history\[2\].u_bank.u_sram B_BIST_BM[5] ) ( g_history\[2\].u_bank.u_sram B_BIST_BM[6] ) ( g_history\[2\].u_bank.u_sram B_BIST_BM[7] ) ( g_history\[2\].u_bank.u_sram B_BIST_BM[8] )
      ( g_history\[2\].u_bank.u_sram B_BIST_BM[9] ) ( g_history\[2\].u_bank.u_sram B_BIST_BM[10] ) ( g_history\[2\].u_bank.u_sram B_BIST_BM[11] ) ( g_history\[2\].u_bank.u_sram B_BIST_BM[12] ) ( g_history\[2\].u_bank.u_sram B_BIST_BM[13] ) ( g_history\[2\].u_bank.u_sram B_BIST_BM[14] )
      ( g_history\[2\].u_bank.u_sram B_BIST_BM[15] ) ( g_history\[3\].u_bank.u_sram A_BIST_CLK ) ( g_history\[3\].u_bank.u_sram A_BIST_EN ) ( g_history\[3\].u_bank.u_sram A_BIST_MEN ) ( g_history\[3\].u_bank.u_sram A_BIST_WEN ) ( g_history\[3\].u_bank.u_sram A_BIST_REN )
      ( g_history\[3\].u_bank.u_sram B_BIST_CLK ) ( g_history\[3\].u_bank.u_sram B_BIST_EN ) ( g_history\[3\].u_bank.u_sram B_BIST_MEN ) ( g_history\[3\].u_bank.u_sram B_BIST_WEN ) ( g_history\[3\].u_bank.u_sram B_BIST_REN ) ( g_history\[3\].u_bank.u_sram A_BIST_ADDR[0] )
      ( g_history\[3\].u_bank.u_sram A_BIST_ADDR[1] ) ( g_history\[3\].u_bank.u_sram A_BIST_ADDR[2] ) ( g_history\[3\].u_bank.u_sram A_BIST_ADDR[3] ) ( g_history\[3\].u_bank.u_sram A_BIST_ADDR[4] ) ( g_history\[3\].u_bank.u_sram A_BIST_ADDR[5] ) ( g_history\[3\].u_bank.u_sram A_BIST_ADDR[6] )
      ( g_history\[3\].u_bank.u_sram A_BIST_ADDR[7] ) ( g_history\[3\].u_bank.u_sram B_BIST_ADDR[0] ) ( g_history\[3\].u_bank.u_sram B_BIST_ADDR[1] ) ( g_history\[3\].u_bank.u_sram B_BIST_ADDR[2] ) ( g_history\[3\].u_bank.u_sram B_BIST_ADDR[3] ) ( g_history\[3\].u_bank.u_sram B_BIST_ADDR[4] )
      ( g_history\[3\].u_bank.u_sram B_BIST_ADDR[5] ) ( g_history\[3\].u_bank.u_sram B_BIST_ADDR[6] ) ( g_history\[3\].u_bank.u_sram B_BIST_ADDR[7] ) ( g_history\[3\].u_bank.u_sram A_BIST_DIN[0] ) ( g_history\[3\].u_bank.u_sram A_BIST_DIN[1] ) ( g_history\[3\].u_bank.u_sram A_BIST_DIN[2] )
      ( g_history\[3\].u_bank.u_sram A_BIST_DIN[3] ) ( g_history\[3\].u_bank.u_sram A_BIST_DIN[4] ) ( g_history\[3\].u_bank.u_sram A_BIST_DIN[5] ) ( g_history\[3\].u_bank.u_sram A_BIST_DIN[6] ) ( g_history\[3\].u_bank.u_sram A_BIST_DIN[7] ) ( g_history\[3\].u_bank.u_sram A_BIST_DIN[8] )
      ( g_history\[3\].u_bank.u_sram A_BIST_DIN[9] ) ( g_history\[3\].u_bank.u_sram A_BIST_DIN[10] ) ( g_history\[3\].u_bank.u_sram A_BIST_DIN[11] ) ( g_history\[3\].u_bank.u_sram A_BIST_DIN[12] ) ( g_history\[3\].u_bank.u_sram A_BIST_DIN[13] ) ( g_history\[3\].u_bank.u_sram A_BIST_DIN[14] )
      ( g_history\[3\].u_bank.u_sram A_BIST_DIN[15] ) ( g_history\[3\].u_bank.u_sram A_BIST_BM[0] ) ( g_history\[3\].u_bank.u_sram A_BIST_BM[1] ) ( g_history\[3\].u_bank.u_sram A_BIST_BM[2] ) ( g_history\[3\].u_bank.u_sram A_BIST_BM[3] ) ( g_history\[3\].u_bank.u_sram A_BIST_BM[4] )
      ( g_history\[3\].u_bank.u_sram A_BIST_BM[5] ) ( g_history\[3\].u_bank.u_sram A_BIST_BM[6] ) ( g_history\[3\].u_bank.u_sram A_BIST_BM[7] ) ( g_history\[3\].u_bank.u_sram A_BIST_BM[8] ) ( g_history\[3\].u_bank.u_sram A_BIST_BM[9] ) ( g_history\[3\].u_bank.u_sram A_BIST_BM[10] )
      ( g_history\[3\].u_bank.u_sram A_BIST_BM[11] ) ( g_history\[3\].u_bank.u_sram A_BIST_BM[12] ) ( g_history\[3\].u_bank.u_sram A_BIST_BM[13] ) ( g_history\[3\].u_bank.u_sram A_BIST_BM[14] ) ( g_history\[3\].u_bank.u_sram A_BIST_BM[15] ) ( g_history\[3\].u_bank.u_sram B_BIST_DIN[0] )
      ( g_history\[3\].u_bank.u_sram B_BIST_DIN[1] ) ( g_history\[3\].u_bank.u_sram B_BIST_DIN[2] ) ( g_history\[3\].u_bank.u_sram B_BIST_DIN[3] ) ( g_history\[3\].u_bank.u_sram B_BIST_DIN[4] ) ( g_history\[3\].u_bank.u_sram B_BIST_DIN[5] ) ( g_history\[3\].u_bank.u_sram B_BIST_DIN[6] )
      ( g_history\[3\].u_bank.u_sram B_BIST_DIN[7] ) ( g_history\[3\].u_bank.u_sram B_BIST_DIN[8] ) ( g_history\[3\].u_bank.u_sram B_BIST_DIN[9] ) ( g_history\[3\].u_bank.u_sram B_BIST_DIN[10] ) ( g_history\[3\].u_bank.u_sram B_BIST_DIN[11] ) ( g_history\[3\].u_bank.u_sram B_BIST_DIN[12] )
      ( g_history\[3\].u_bank.u_sram B_BIST_DIN[13] ) ( g_history\[3\].u_bank.u_sram B_BIST_DIN[14] ) ( g_history\[3\].u_bank.u_sram B_BIST_DIN[15] ) ( g_history\[3\].u_bank.u_sram B_BIST_BM[0] ) ( g_history\[3\].u_bank.u_sram B_BIST_BM[1] ) ( g_history\[3\].u_bank.u_sram B_BIST_BM[2] )
      ( g_history\[3\].u_bank.u_sram B_BIST_BM[3] ) ( g_history\[3\].u_bank.u_sram B_BIST_BM[4] ) ( g_history\[3\].u_bank.u_sram B_BIST_BM[5] ) ( g_history\[3\].u_bank.u_sram B_BIST_BM[6] ) ( g_history\[3\].u_bank.u_sram B_BIST_BM[7] ) ( g_history\[3\].u_bank.u_sram B_BIST_BM[8] )
      ( g_history\[3\].u_bank.u_sram B_BIST_BM[9] ) ( g_history\[3\].u_bank.u_sram B_BIST_BM[10] ) ( g_history\[3\].u_bank.u_sram B_BIST_BM[11] ) ( g_history\[3\].u_bank.u_sram B_BIST_BM[12] ) ( g_history\[3\].u_bank.u_sram B_BIST_BM[13] ) ( g_history\[3\].u_bank.u_sram B_BIST_BM[14] )
      ( g_history\[3\].u_bank.u_sram B_BIST_BM[15] ) ( u_param.u_sram A_BIST_CLK ) ( u_param.u_sram A_BIST_EN ) ( u_param.u_sram A_BIST_MEN ) ( u_param.u_sram A_BIST_WEN ) ( u_param.u_sram A_BIST_REN )
      ( u_param.u_sram A_BIST_ADDR[0] ) ( u_param.u_sram A_BIST_ADDR[1] ) ( u_param.u_sram A_BIST_ADDR[2] ) ( u_param.u_sram A_BIST_ADDR[3] ) ( u_param.u_sram A_BIST_ADDR[4] ) ( u_param.u_sram A_BIST_ADDR[5] )
      ( u_param.u_sram A_BIST_ADDR[6] ) ( u_param.u_sram A_BIST_ADDR[7] ) ( u_param.u_sram A_BIST_DIN[0] ) ( u_param.u_sram A_BIST_DIN[1] ) ( u_param.u_sram A_BIST_DIN[2] ) ( u_param.u_sram A_BIST_DIN[3] )
      ( u_param.u_sram A_BIST_DIN[4] ) ( u_param.u_sram A_BIST_DIN[5] ) ( u_param.u_sram A_BIST_DIN[6] ) ( u_param.u_sram A_BIST_DIN[7] ) ( u_param.u_sram A_BIST_DIN[8] ) ( u_param.u_sram A_BIST_DIN[9] )
      ( u_param.u_sram A_BIST_DIN[10] ) ( u_param.u_sram A_BIST_DIN[11] ) ( u_param.u_sram A_BIST_DIN[12] ) ( u_param.u_sram A_BIST_DIN[13] ) ( u_param.u_sram A_BIST_DIN[14] ) ( u_param.u_sram A_BIST_DIN[15] )
      ( u_param.u_sram A_BIST_DIN[16] ) ( u_param.u_sram A_BIST_DIN[17] ) ( u_param.u_sram A_BIST_DIN[18] ) ( u_param.u_sram A_BIST_DIN[19] ) ( u_param.u_sram A_BIST_DIN[20] ) ( u_param.u_sram A_BIST_DIN[21] )
      ( u_param.u_sram A_BIST_DIN[22] ) ( u_param.u_sram A_BIST_DIN[23] ) ( u_param.u_sram A_BIST_DIN[24] ) ( u_param.u_sram A_BIST_DIN[25] ) ( u_param.u_sram A_BIST_DIN[26] ) ( u_param.u_sram A_BIST_DIN[27] )
      ( u_param.u_sram A_BIST_DIN[28] ) ( u_param.u_sram A_BIST_DIN[29] ) ( u_param.u_sram A_BIST_DIN[30] ) ( u_param.u_sram A_BIST_DIN[31] ) ( u_param.u_sram A_BIST_BM[0] ) ( u_param.u_sram A_BIST_BM[1] )
      ( u_param.u_sram A_BIST_BM[2] ) ( u_param.u_sram A_BIST_BM[3] ) ( u_param.u_sram A_BIST_BM[4] ) ( u_param.u_sram A_BIST_BM[5] ) ( u_param.u_sram A_BIST_BM[6] ) ( u_param.u_sram A_BIST_BM[7] )
      ( u_param.u_sram A_BIST_BM[8] ) ( u_param.u_sram A_BIST_BM[9] ) ( u_param.u_sram A_BIST_BM[10] ) ( u_param.u_sram A_BIST_BM[11] ) ( u_param.u_sram A_BIST_BM[12] ) ( u_param.u_sram A_BIST_BM[13] )
      ( u_param.u_sram A_BIST_BM[14] ) ( u_param.u_sram A_BIST_BM[15] ) ( u_param.u_sram A_BIST_BM[16] ) ( u_param.u_sram A_BIST_BM[17] ) ( u_param.u_sram A_BIST_BM[18] ) ( u_param.u_sram A_BIST_BM[19] )
      ( u_param.u_sram A_BIST_BM[20] ) ( u_param.u_sram A_BIST_BM[21] ) ( u_param.u_sram A_BIST_BM[22] ) ( u_param.u_sram A_BIST_BM[23] ) ( u_param.u_sram A_BIST_BM[24] ) ( u_param.u_sram A_BIST_BM[25] )
      ( u_param.u_sram A_BIST_BM[26] ) ( u_param.u_sram A_BIST_BM[27] ) ( u_param.u_sram A_BIST_BM[28] ) ( u_param.u_sram A_BIST_BM[29] ) ( u_param.u_sram A_BIST_BM[30] ) ( u_param.u_sram A_BIST_BM[31] )
      + USE SIGNAL ;
    - tie_high_net
      ( core_9_1 RESET_B )
      ( tie_high L_HI ) ( g_history\[0\].u_bank.u_sram A_DLY ) ( g_history\[0\].u_bank.u_sram B_DLY ) ( g_history\[1\].u_bank.u_sram A_DLY ) ( g_history\[1\].u_bank.u_sram B_DLY ) ( g_history\[2\].u_bank.u_sram A_DLY )
      ( g_history\[2\].u_bank.u_sram B_DLY ) ( g_history\[3\].u_bank.u_sram A_DLY ) ( g_history\[3\].u_bank.u_sram B_DLY ) ( u_param.u_sram A_DLY )
      + USE SIGNAL ;
    - smp_valid
      ( PIN smp_valid )
      + USE SIGNAL ;
    - smp_ready
      ( PIN smp_ready )
      + USE SIGNAL ;
    - out_valid
      ( PIN out_valid )
      + USE SIGNAL ;
    - fb_valid
      ( PIN fb_valid )
      + USE SIGNAL ;
    - fb_ready
      ( PIN fb_ready )
      + USE SIGNAL ;
    - rst_n
      ( PIN rst_n )
      + USE SIGNAL ;
    - s_axi_awvalid
      ( PIN s_axi_awvalid )
      + USE SIGNAL ;
END NETS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 23680 11340 ) ( 23680 1156680 )
      NEW Metal5 2000 + SHAPE STRIPE ( 16080 51340 ) ( 424030 51340 )
      NEW Metal5 2000 + SHAPE STRIPE ( 456240 51340 ) ( 864190 51340 )
      NEW Metal5 2000 + SHAPE STRIPE ( 16080 313380 ) ( 424030 313380 )
      NEW Metal5 2000 + SHAPE STRIPE ( 456240 313380 ) ( 864190 313380 )
      NEW Metal5 2000 + SHAPE STRIPE ( 16080 1077900 ) ( 420720 1077900 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 61480 11340 ) ( 61480 1156680 )
      NEW Metal5 2000 + SHAPE STRIPE ( 16080 71340 ) ( 424030 71340 )
      NEW Metal5 2000 + SHAPE STRIPE ( 456240 71340 ) ( 864190 71340 )
      NEW Metal5 2000 + SHAPE STRIPE ( 16080 333380 ) ( 424030 333380 )
      NEW Metal5 2000 + SHAPE STRIPE ( 456240 333380 ) ( 864190 333380 )
      NEW Metal5 2000 + SHAPE STRIPE ( 16080 1097900 ) ( 420720 1097900 ) ;
END SPECIALNETS
END DESIGN
