# Written by make_spare_cases.py; do not edit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rre12 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1020480 544320 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2084 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 529200 FS DO 2084 BY 1 STEP 480 0 ;
COMPONENTS 102 ;
    - g_history\[0\].u_bank.u_sram RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - g_history\[1\].u_bank.u_sram RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 450240 11340 ) FS ;
    - g_history\[2\].u_bank.u_sram RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 10080 273380 ) N ;
    - g_history\[3\].u_bank.u_sram RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 450240 273380 ) N ;
    - reg_0 sg13g2_sdfrbpq_1 + PLACED ( 350000 200000 ) N ;
    - reg_1 sg13g2_sdfrbpq_1 + PLACED ( 450000 200000 ) N ;
    - reg_2 sg13g2_sdfrbpq_1 + PLACED ( 550000 200000 ) N ;
    - reg_3 sg13g2_sdfrbpq_1 + PLACED ( 950000 150000 ) N ;
    - reg_4 sg13g2_sdfrbpq_1 + PLACED ( 950000 350000 ) N ;
    - reg_5 sg13g2_sdfrbpq_1 + PLACED ( 150000 480000 ) N ;
    - reg_6 sg13g2_sdfrbpq_1 + PLACED ( 300000 480000 ) N ;
    - reg_7 sg13g2_sdfrbpq_1 + PLACED ( 700000 480000 ) N ;
    - spare_00_flop_0 sg13g2_sdfrbp_1 + FIXED ( 423680 206220 ) N ;
    - spare_00_nand2_0 sg13g2_nand2_1 + FIXED ( 441920 206220 ) N ;
    - spare_00_nand2_1 sg13g2_nand2_1 + FIXED ( 443840 206220 ) N ;
    - spare_00_nor2_0 sg13g2_nor2_1 + FIXED ( 445760 206220 ) N ;
    - spare_00_nor2_1 sg13g2_nor2_1 + FIXED ( 447680 206220 ) N ;
    - spare_00_inv_0 sg13g2_inv_1 + FIXED ( 449600 206220 ) N ;
    - spare_00_inv_1 sg13g2_inv_1 + FIXED ( 451040 206220 ) N ;
    - spare_00_tielo_0 sg13g2_tielo + FIXED ( 452480 206220 ) N ;
    - spare_00_tiehi_0 sg13g2_tiehi + FIXED ( 454400 206220 ) N ;
    - spare_00_flop_1 sg13g2_sdfrbp_1 + FIXED ( 422960 210000 ) N ;
    - spare_00_mux2_0 sg13g2_mux2_1 + FIXED ( 441200 210000 ) N ;
    - spare_00_a21o_0 sg13g2_a21o_1 + FIXED ( 446000 210000 ) N ;
    - spare_00_buf_0 sg13g2_buf_4 + FIXED ( 449360 210000 ) N ;
    - spare_00_tielo_1 sg13g2_tielo + FIXED ( 453200 210000 ) N ;
    - spare_00_tielo_2 sg13g2_tielo + FIXED ( 455120 210000 ) N ;
    - spare_01_flop_0 sg13g2_sdfrbp_1 + FIXED ( 183680 466220 ) N ;
    - spare_01_nand2_0 sg13g2_nand2_1 + FIXED ( 201920 466220 ) N ;
    - spare_01_nand2_1 sg13g2_nand2_1 + FIXED ( 203840 466220 ) N ;
    - spare_01_nor2_0 sg13g2_nor2_1 + FIXED ( 205760 466220 ) N ;
    - spare_01_nor2_1 sg13g2_nor2_1 + FIXED ( 207680 466220 ) N ;
    - spare_01_inv_0 sg13g2_inv_1 + FIXED ( 209600 466220 ) N ;
    - spare_01_inv_1 sg13g2_inv_1 + FIXED ( 211040 466220 ) N ;
    - spare_01_tielo_0 sg13g2_tielo + FIXED ( 212480 466220 ) N ;
    - spare_01_tiehi_0 sg13g2_tiehi + FIXED ( 214400 466220 ) N ;
    - spare_01_flop_1 sg13g2_sdfrbp_1 + FIXED ( 182960 470000 ) N ;
    - spare_01_mux2_0 sg13g2_mux2_1 + FIXED ( 201200 470000 ) N ;
    - spare_01_a21o_0 sg13g2_a21o_1 + FIXED ( 206000 470000 ) N ;
    - spare_01_buf_0 sg13g2_buf_4 + FIXED ( 209360 470000 ) N ;
    - spare_01_tielo_1 sg13g2_tielo + FIXED ( 213200 470000 ) N ;
    - spare_01_tielo_2 sg13g2_tielo + FIXED ( 215120 470000 ) N ;
    - spare_02_flop_0 sg13g2_sdfrbp_1 + FIXED ( 633680 466220 ) N ;
    - spare_02_nand2_0 sg13g2_nand2_1 + FIXED ( 651920 466220 ) N ;
    - spare_02_nand2_1 sg13g2_nand2_1 + FIXED ( 653840 466220 ) N ;
    - spare_02_nor2_0 sg13g2_nor2_1 + FIXED ( 655760 466220 ) N ;
    - spare_02_nor2_1 sg13g2_nor2_1 + FIXED ( 657680 466220 ) N ;
    - spare_02_inv_0 sg13g2_inv_1 + FIXED ( 659600 466220 ) N ;
    - spare_02_inv_1 sg13g2_inv_1 + FIXED ( 661040 466220 ) N ;
    - spare_02_tielo_0 sg13g2_tielo + FIXED ( 662480 466220 ) N ;
    - spare_02_tiehi_0 sg13g2_tiehi + FIXED ( 664400 466220 ) N ;
    - spare_02_flop_1 sg13g2_sdfrbp_1 + FIXED ( 632960 470000 ) N ;
    - spare_02_mux2_0 sg13g2_mux2_1 + FIXED ( 651200 470000 ) N ;
    - spare_02_a21o_0 sg13g2_a21o_1 + FIXED ( 656000 470000 ) N ;
    - spare_02_buf_0 sg13g2_buf_4 + FIXED ( 659360 470000 ) N ;
    - spare_02_tielo_1 sg13g2_tielo + FIXED ( 663200 470000 ) N ;
    - spare_02_tielo_2 sg13g2_tielo + FIXED ( 665120 470000 ) N ;
    - spare_03_flop_0 sg13g2_sdfrbp_1 + FIXED ( 933680 246220 ) N ;
    - spare_03_nand2_0 sg13g2_nand2_1 + FIXED ( 951920 246220 ) N ;
    - spare_03_nand2_1 sg13g2_nand2_1 + FIXED ( 953840 246220 ) N ;
    - spare_03_nor2_0 sg13g2_nor2_1 + FIXED ( 955760 246220 ) N ;
    - spare_03_nor2_1 sg13g2_nor2_1 + FIXED ( 957680 246220 ) N ;
    - spare_03_inv_0 sg13g2_inv_1 + FIXED ( 959600 246220 ) N ;
    - spare_03_inv_1 sg13g2_inv_1 + FIXED ( 961040 246220 ) N ;
    - spare_03_tielo_0 sg13g2_tielo + FIXED ( 962480 246220 ) N ;
    - spare_03_tiehi_0 sg13g2_tiehi + FIXED ( 964400 246220 ) N ;
    - spare_03_flop_1 sg13g2_sdfrbp_1 + FIXED ( 932960 250000 ) N ;
    - spare_03_mux2_0 sg13g2_mux2_1 + FIXED ( 951200 250000 ) N ;
    - spare_03_a21o_0 sg13g2_a21o_1 + FIXED ( 956000 250000 ) N ;
    - spare_03_buf_0 sg13g2_buf_4 + FIXED ( 959360 250000 ) N ;
    - spare_03_tielo_1 sg13g2_tielo + FIXED ( 963200 250000 ) N ;
    - spare_03_tielo_2 sg13g2_tielo + FIXED ( 965120 250000 ) N ;
    - spare_04_flop_0 sg13g2_sdfrbp_1 + FIXED ( 883680 466220 ) N ;
    - spare_04_nand2_0 sg13g2_nand2_1 + FIXED ( 901920 466220 ) N ;
    - spare_04_nand2_1 sg13g2_nand2_1 + FIXED ( 903840 466220 ) N ;
    - spare_04_nor2_0 sg13g2_nor2_1 + FIXED ( 905760 466220 ) N ;
    - spare_04_nor2_1 sg13g2_nor2_1 + FIXED ( 907680 466220 ) N ;
    - spare_04_inv_0 sg13g2_inv_1 + FIXED ( 909600 466220 ) N ;
    - spare_04_inv_1 sg13g2_inv_1 + FIXED ( 911040 466220 ) N ;
    - spare_04_tielo_0 sg13g2_tielo + FIXED ( 912480 466220 ) N ;
    - spare_04_tiehi_0 sg13g2_tiehi + FIXED ( 914400 466220 ) N ;
    - spare_04_flop_1 sg13g2_sdfrbp_1 + FIXED ( 882960 470000 ) N ;
    - spare_04_mux2_0 sg13g2_mux2_1 + FIXED ( 901200 470000 ) N ;
    - spare_04_a21o_0 sg13g2_a21o_1 + FIXED ( 906000 470000 ) N ;
    - spare_04_buf_0 sg13g2_buf_4 + FIXED ( 909360 470000 ) N ;
    - spare_04_tielo_1 sg13g2_tielo + FIXED ( 913200 470000 ) N ;
    - spare_04_tielo_2 sg13g2_tielo + FIXED ( 915120 470000 ) N ;
    - spare_05_flop_0 sg13g2_sdfrbp_1 + FIXED ( 933680 56220 ) N ;
    - spare_05_nand2_0 sg13g2_nand2_1 + FIXED ( 951920 56220 ) N ;
    - spare_05_nand2_1 sg13g2_nand2_1 + FIXED ( 953840 56220 ) N ;
    - spare_05_nor2_0 sg13g2_nor2_1 + FIXED ( 955760 56220 ) N ;
    - spare_05_nor2_1 sg13g2_nor2_1 + FIXED ( 957680 56220 ) N ;
    - spare_05_inv_0 sg13g2_inv_1 + FIXED ( 959600 56220 ) N ;
    - spare_05_inv_1 sg13g2_inv_1 + FIXED ( 961040 56220 ) N ;
    - spare_05_tielo_0 sg13g2_tielo + FIXED ( 962480 56220 ) N ;
    - spare_05_tiehi_0 sg13g2_tiehi + FIXED ( 964400 56220 ) N ;
    - spare_05_flop_1 sg13g2_sdfrbp_1 + FIXED ( 932960 60000 ) N ;
    - spare_05_mux2_0 sg13g2_mux2_1 + FIXED ( 951200 60000 ) N ;
    - spare_05_a21o_0 sg13g2_a21o_1 + FIXED ( 956000 60000 ) N ;
    - spare_05_buf_0 sg13g2_buf_4 + FIXED ( 959360 60000 ) N ;
    - spare_05_tielo_1 sg13g2_tielo + FIXED ( 963200 60000 ) N ;
    - spare_05_tielo_2 sg13g2_tielo + FIXED ( 965120 60000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 505200 544320 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 905280 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 925440 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 935520 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 945600 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 955680 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 965760 0 ) N ;
END PINS
NETS 52 ;
    - clk
      ( PIN clk ) ( reg_0 CLK ) ( reg_1 CLK ) ( reg_2 CLK ) ( reg_3 CLK ) ( reg_4 CLK )
      ( reg_5 CLK ) ( reg_6 CLK ) ( reg_7 CLK ) ( spare_00_flop_0 CLK ) ( spare_00_flop_1 CLK ) ( spare_01_flop_0 CLK )
      ( spare_01_flop_1 CLK ) ( spare_02_flop_0 CLK ) ( spare_02_flop_1 CLK ) ( spare_03_flop_0 CLK ) ( spare_03_flop_1 CLK ) ( spare_04_flop_0 CLK )
      ( spare_04_flop_1 CLK ) ( spare_05_flop_0 CLK ) ( spare_05_flop_1 CLK )
      + USE SIGNAL ;
    - scan_en
      ( PIN scan_en ) ( reg_0 SCE ) ( reg_1 SCE ) ( reg_2 SCE ) ( reg_3 SCE ) ( reg_4 SCE )
      ( reg_5 SCE ) ( reg_6 SCE ) ( reg_7 SCE ) ( spare_00_flop_0 SCE ) ( spare_00_flop_1 SCE ) ( spare_01_flop_0 SCE )
      ( spare_01_flop_1 SCE ) ( spare_02_flop_0 SCE ) ( spare_02_flop_1 SCE ) ( spare_03_flop_0 SCE ) ( spare_03_flop_1 SCE ) ( spare_04_flop_0 SCE )
      ( spare_04_flop_1 SCE ) ( spare_05_flop_0 SCE ) ( spare_05_flop_1 SCE )
      + USE SIGNAL ;
    - scan_in[0]
      ( PIN scan_in[0] ) ( reg_0 SCD )
      + USE SIGNAL ;
    - reg_0_q
      ( reg_0 Q ) ( reg_1 SCD )
      + USE SIGNAL ;
    - reg_1_q
      ( reg_1 Q ) ( reg_2 SCD ) ( spare_00_a21o_0 A1 )
      + USE SIGNAL ;
    - reg_2_q
      ( reg_2 Q ) ( reg_3 SCD ) ( spare_00_a21o_0 A2 )
      + USE SIGNAL ;
    - reg_3_q
      ( reg_3 Q ) ( reg_4 SCD )
      + USE SIGNAL ;
    - reg_4_q
      ( reg_4 Q ) ( reg_5 SCD )
      + USE SIGNAL ;
    - reg_5_q
      ( reg_5 Q ) ( reg_6 SCD )
      + USE SIGNAL ;
    - reg_6_q
      ( reg_6 Q ) ( reg_7 SCD ) ( spare_02_inv_0 A )
      + USE SIGNAL ;
    - reg_7_q
      ( reg_7 Q ) ( PIN scan_out[0] )
      + USE SIGNAL ;
    - scan_in[1]
      ( PIN scan_in[1] ) ( spare_00_flop_0 SCD )
      + USE SIGNAL ;
    - spare_00_flop_0_q
      ( spare_00_flop_0 Q ) ( spare_00_flop_1 SCD )
      + USE SIGNAL ;
    - spare_00_flop_1_q
      ( spare_00_flop_1 Q ) ( spare_01_flop_0 SCD )
      + USE SIGNAL ;
    - spare_01_flop_0_q
      ( spare_01_flop_0 Q ) ( spare_01_flop_1 SCD )
      + USE SIGNAL ;
    - spare_01_flop_1_q
      ( spare_01_flop_1 Q ) ( spare_02_flop_0 SCD )
      + USE SIGNAL ;
    - spare_02_flop_0_q
      ( spare_02_flop_0 Q ) ( spare_02_flop_1 SCD )
      + USE SIGNAL ;
    - spare_02_flop_1_q
      ( spare_02_flop_1 Q ) ( spare_03_flop_0 SCD )
      + USE SIGNAL ;
    - spare_03_flop_0_q
      ( spare_03_flop_0 Q ) ( spare_03_flop_1 SCD )
      + USE SIGNAL ;
    - spare_03_flop_1_q
      ( spare_03_flop_1 Q ) ( spare_04_flop_0 SCD )
      + USE SIGNAL ;
    - spare_04_flop_0_q
      ( spare_04_flop_0 Q ) ( spare_04_flop_1 SCD )
      + USE SIGNAL ;
    - spare_04_flop_1_q
      ( spare_04_flop_1 Q ) ( spare_05_flop_0 SCD )
      + USE SIGNAL ;
    - spare_05_flop_0_q
      ( spare_05_flop_0 Q ) ( spare_05_flop_1 SCD )
      + USE SIGNAL ;
    - spare_05_flop_1_q
      ( spare_05_flop_1 Q ) ( PIN scan_out[1] )
      + USE SIGNAL ;
    - spare_00_tielo_0_net
      ( spare_00_tielo_0 L_LO ) ( spare_00_nand2_0 A ) ( spare_00_nand2_0 B ) ( spare_00_nand2_1 A ) ( spare_00_nand2_1 B ) ( spare_00_nor2_0 A )
      ( spare_00_nor2_0 B ) ( spare_00_nor2_1 A ) ( spare_00_nor2_1 B )
      + USE SIGNAL ;
    - spare_00_tielo_1_net
      ( spare_00_tielo_1 L_LO ) ( spare_00_inv_0 A ) ( spare_00_inv_1 A ) ( spare_00_mux2_0 A0 ) ( spare_00_mux2_0 A1 ) ( spare_00_mux2_0 S )
      + USE SIGNAL ;
    - spare_00_tielo_2_net
      ( spare_00_tielo_2 L_LO ) ( spare_00_buf_0 A ) ( spare_00_flop_1 D )
      + USE SIGNAL ;
    - spare_00_tiehi_0_net
      ( spare_00_tiehi_0 L_HI ) ( spare_00_flop_1 RESET_B )
      + USE SIGNAL ;
    - spare_01_tielo_0_net
      ( spare_01_tielo_0 L_LO ) ( spare_01_nand2_0 A ) ( spare_01_nand2_0 B ) ( spare_01_nand2_1 A ) ( spare_01_nand2_1 B ) ( spare_01_nor2_0 A )
      ( spare_01_nor2_0 B ) ( spare_01_nor2_1 A ) ( spare_01_nor2_1 B )
      + USE SIGNAL ;
    - spare_01_tielo_1_net
      ( spare_01_tielo_1 L_LO ) ( spare_01_inv_0 A ) ( spare_01_inv_1 A ) ( spare_01_mux2_0 A0 ) ( spare_01_mux2_0 A1 ) ( spare_01_mux2_0 S )
      ( spare_01_a21o_0 A1 ) ( spare_01_a21o_0 A2 ) ( spare_01_a21o_0 B1 )
      + USE SIGNAL ;
    - spare_01_tielo_2_net
      ( spare_01_tielo_2 L_LO ) ( spare_01_buf_0 A ) ( spare_01_flop_0 D ) ( spare_01_flop_1 D )
      + USE SIGNAL ;
    - spare_01_tiehi_0_net
      ( spare_01_tiehi_0 L_HI ) ( spare_01_flop_0 RESET_B ) ( spare_01_flop_1 RESET_B )
      + USE SIGNAL ;
    - spare_02_tielo_0_net
      ( spare_02_tielo_0 L_LO ) ( spare_02_nand2_0 A ) ( spare_02_nand2_0 B ) ( spare_02_nand2_1 A ) ( spare_02_nand2_1 B ) ( spare_02_nor2_0 A )
      ( spare_02_nor2_0 B ) ( spare_02_nor2_1 A ) ( spare_02_nor2_1 B )
      + USE SIGNAL ;
    - spare_02_tielo_1_net
      ( spare_02_tielo_1 L_LO ) ( spare_02_inv_1 A ) ( spare_02_mux2_0 A0 ) ( spare_02_mux2_0 A1 ) ( spare_02_mux2_0 S ) ( spare_02_a21o_0 A1 )
      ( spare_02_a21o_0 A2 ) ( spare_02_a21o_0 B1 )
      + USE SIGNAL ;
    - spare_02_tielo_2_net
      ( spare_02_tielo_2 L_LO ) ( spare_02_buf_0 A ) ( spare_02_flop_0 D ) ( spare_02_flop_1 D )
      + USE SIGNAL ;
    - spare_02_tiehi_0_net
      ( spare_02_tiehi_0 L_HI ) ( spare_02_flop_0 RESET_B ) ( spare_02_flop_1 RESET_B )
      + USE SIGNAL ;
    - spare_03_tielo_0_net
      ( spare_03_tielo_0 L_LO ) ( spare_03_nand2_0 A ) ( spare_03_nand2_0 B ) ( spare_03_nand2_1 A ) ( spare_03_nand2_1 B ) ( spare_03_nor2_0 A )
      ( spare_03_nor2_0 B ) ( spare_03_nor2_1 A ) ( spare_03_nor2_1 B )
      + USE SIGNAL ;
    - spare_03_tielo_1_net
      ( spare_03_tielo_1 L_LO ) ( spare_03_inv_0 A ) ( spare_03_inv_1 A ) ( spare_03_mux2_0 A0 ) ( spare_03_mux2_0 A1 ) ( spare_03_mux2_0 S )
      ( spare_03_a21o_0 A1 ) ( spare_03_a21o_0 A2 ) ( spare_03_a21o_0 B1 )
      + USE SIGNAL ;
    - spare_03_tielo_2_net
      ( spare_03_tielo_2 L_LO ) ( spare_03_buf_0 A ) ( spare_03_flop_0 D ) ( spare_03_flop_1 D )
      + USE SIGNAL ;
    - spare_03_tiehi_0_net
      ( spare_03_tiehi_0 L_HI ) ( spare_03_flop_0 RESET_B ) ( spare_03_flop_1 RESET_B )
      + USE SIGNAL ;
    - spare_04_tielo_0_net
      ( spare_04_tielo_0 L_LO ) ( spare_04_nand2_0 A ) ( spare_04_nand2_0 B ) ( spare_04_nand2_1 A ) ( spare_04_nand2_1 B ) ( spare_04_nor2_0 A )
      ( spare_04_nor2_0 B ) ( spare_04_nor2_1 A ) ( spare_04_nor2_1 B )
      + USE SIGNAL ;
    - spare_04_tielo_1_net
      ( spare_04_tielo_1 L_LO ) ( spare_04_inv_0 A ) ( spare_04_inv_1 A ) ( spare_04_mux2_0 A0 ) ( spare_04_mux2_0 A1 ) ( spare_04_mux2_0 S )
      ( spare_04_a21o_0 A1 ) ( spare_04_a21o_0 A2 ) ( spare_04_a21o_0 B1 )
      + USE SIGNAL ;
    - spare_04_tielo_2_net
      ( spare_04_tielo_2 L_LO ) ( spare_04_buf_0 A ) ( spare_04_flop_0 D ) ( spare_04_flop_1 D )
      + USE SIGNAL ;
    - spare_04_tiehi_0_net
      ( spare_04_tiehi_0 L_HI ) ( spare_04_flop_0 RESET_B ) ( spare_04_flop_1 RESET_B )
      + USE SIGNAL ;
    - spare_05_tielo_0_net
      ( spare_05_tielo_0 L_LO ) ( spare_05_nand2_0 A ) ( spare_05_nand2_0 B ) ( spare_05_nand2_1 A ) ( spare_05_nand2_1 B ) ( spare_05_nor2_0 A )
      ( spare_05_nor2_0 B ) ( spare_05_nor2_1 A ) ( spare_05_nor2_1 B )
      + USE SIGNAL ;
    - spare_05_tielo_1_net
      ( spare_05_tielo_1 L_LO ) ( spare_05_inv_0 A ) ( spare_05_inv_1 A ) ( spare_05_mux2_0 A0 ) ( spare_05_mux2_0 A1 ) ( spare_05_mux2_0 S )
      ( spare_05_a21o_0 A1 ) ( spare_05_a21o_0 A2 ) ( spare_05_a21o_0 B1 )
      + USE SIGNAL ;
    - spare_05_tielo_2_net
      ( spare_05_tielo_2 L_LO ) ( spare_05_buf_0 A ) ( spare_05_flop_0 D ) ( spare_05_flop_1 D )
      + USE SIGNAL ;
    - spare_05_tiehi_0_net
      ( spare_05_tiehi_0 L_HI ) ( spare_05_flop_0 RESET_B ) ( spare_05_flop_1 RESET_B )
      + USE SIGNAL ;
    - eco_inverted
      ( spare_02_inv_0 Y ) ( spare_00_a21o_0 B1 )
      + USE SIGNAL ;
    - eco_flag
      ( spare_00_a21o_0 X ) ( spare_00_flop_0 D )
      + USE SIGNAL ;
    - rst_n
      ( PIN rst_n ) ( spare_00_flop_0 RESET_B )
      + USE SIGNAL ;
    - eco_flag_n
      ( spare_00_flop_0 Q_N ) ( reg_3 D )
      + USE SIGNAL ;
END NETS
END DESIGN
