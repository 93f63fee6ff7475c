VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adccal ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2004960 1440180 ) ;
ROW ROW_0 CoreSite 15360 40000 N DO 4113 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 15360 200340 N DO 4113 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 15360 600000 N DO 4113 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 15360 800100 N DO 4113 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 15360 1238090 N DO 4113 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 15360 1261280 N DO 4113 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 15360 100140 N DO 4113 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 15360 1100000 N DO 4113 BY 1 STEP 480 0 ;
COMPONENTS 19 ;
    - u_hist_s1_l0.u_sram.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1286770 1288090 ) N ;
    - u_hist_s1_l1.u_sram.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1286770 1051120 ) FS ;
    - u_hist_s2_l0.u_sram.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1286770 899150 ) N ;
    - u_hist_s2_l1.u_sram.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1286770 662180 ) N ;
    - u_hist_s3_l0.u_sram.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1286770 510210 ) N ;
    - u_hist_s3_l1.u_sram.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1286770 273240 ) FS ;
    - u_capture.u_frame0.u_mem RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 15360 1306280 ) N ;
    - u_capture.u_frame1.u_mem RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 15360 1097500 ) FS ;
    - u_capture.u_frame2.u_mem RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 15360 963720 ) N ;
    - u_capture.u_frame3.u_mem RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 15360 754940 ) FS ;
    - u_capture.u_frame4.u_mem RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 447000 1306280 ) N ;
    - u_capture.u_frame5.u_mem RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 447000 1097500 ) FS ;
    - u_capture.u_frame6.u_mem RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 447000 963720 ) N ;
    - u_capture.u_frame7.u_mem RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 447000 754940 ) FS ;
    - u_corr.acc_q_reg sg13g2_sdfrbpq_1 + PLACED ( 200000 200340 ) N ;
    - u_lane_live0.sample_q_reg sg13g2_dfrbpq_1 + PLACED ( 1000320 100140 ) N ;
    - u_engine.step_q_reg sg13g2_sdfrbpq_1 + PLACED ( 1100160 800100 ) N ;
    - scan_en_buf sg13g2_buf_1 + PLACED ( 500160 600000 ) N ;
    - u_hist_s1_l0.near_inv sg13g2_inv_1 + PLACED ( 1387090 1285090 ) N ;
END COMPONENTS
PINS 7 ;
    - clk_adc + NET clk_adc + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 120000 0 ) N ;
    - raw_code0[0] + NET raw_code0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 150000 0 ) N ;
    - corr_valid + NET corr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 1500000 1440180 ) N ;
    - psel + NET psel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 1000000 1440180 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 0 ) ( 100 200 ) + PLACED ( 0 500000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal1 ( -1100 -700000 ) ( 1100 700000 ) + FIXED ( 1000000 720000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER TopMetal1 ( -1100 -700000 ) ( 1100 700000 ) + FIXED ( 1000000 720000 ) N ;
END PINS
BLOCKAGES 0 ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 1000000 20000 ) ( 1000000 1420000 ) ;
    - VSS ( PIN VSS ) + USE GROUND + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 1040000 20000 ) ( 1040000 1420000 ) ;
END SPECIALNETS
NETS 3 ;
    - scan_en ( PIN scan_en ) ( scan_en_buf A ) + USE SIGNAL ;
    - scan_en_buffered ( scan_en_buf X ) ( u_corr.acc_q_reg SCE ) ( u_engine.step_q_reg SCE ) + USE SIGNAL ;
    - acc_q ( u_corr.acc_q_reg Q ) ( u_corr.acc_q_reg SCD ) ( u_engine.step_q_reg SCD ) + USE SIGNAL ;
END NETS
END DESIGN
