VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pteropod ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 1000000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 695000 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 980000 N DO 6000 BY 1 STEP 480 0 ;
COMPONENTS 24 ;
    - u_delay0.u_ram.u_macro RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( 10080 700000 ) FS ;
    - u_labeler.u_blob0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 430000 700000 ) N + HALO 10000 10000 10000 10000 ;
    - u_lane0.pin\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 100320 11340 ) N ;
    - u_lane0.u_wr_sync.first\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 120480 11340 ) N ;
    - u_reset_core.stage\[0\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 140640 11340 ) N ;
    - tie_0 sg13g2_tiehi + PLACED ( 160320 11340 ) N ;
    - buffer_0 sg13g2_buf_1 + PLACED ( 180480 11340 ) N ;
    - spare_lane0_0 sg13g2_sdfrbp_1 + FIXED ( 400320 11340 ) N ;
    - spare_lane0_1 sg13g2_nand2_1 + FIXED ( 420480 11340 ) N ;
    - spare_lane0_2 sg13g2_inv_1 + FIXED ( 425280 11340 ) N ;
    - spare_lane0_3 sg13g2_sdfrbp_1 + FIXED ( 430080 11340 ) N ;
    - spare_lane0_low0 sg13g2_tielo + FIXED ( 450240 11340 ) N ;
    - spare_lane0_high0 sg13g2_tiehi + FIXED ( 455040 11340 ) N ;
    - spare_extra_0 sg13g2_inv_1 + FIXED ( 460320 11340 ) N ;
    - spare_lane0_4 sg13g2_sdfrbp_1 + FIXED ( 470400 11340 ) N ;
    - spare_lane0_low1 sg13g2_tielo + FIXED ( 490560 11340 ) N ;
    - spare_apb_low0 sg13g2_tielo + FIXED ( 495360 11340 ) N ;
    - spare_regs_0_0 sg13g2_inv_1 + FIXED ( 600000 11340 ) N ;
    - spare_regs_0_low0 sg13g2_tielo + FIXED ( 601920 11340 ) N ;
    - spare_regs_1_0 sg13g2_inv_1 + FIXED ( 606720 11340 ) N ;
    - spare_regs_1_low0 sg13g2_tielo + FIXED ( 608640 11340 ) N ;
    - spare_resampler0_0_0 sg13g2_sdfrbp_1 + FIXED ( 700320 11340 ) N ;
    - spare_resampler0_0_low0 sg13g2_tielo + FIXED ( 720480 11340 ) N ;
    - spare_resampler0_0_high0 sg13g2_tiehi + FIXED ( 725280 11340 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1200000 360 ) N ;
    - clk_lane0 + NET clk_lane0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 500000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2000000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2100000 360 ) N ;
    - pix_valid + NET pix_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 700000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -400000 ) ( 1100 400000 )
        + FIXED ( 500000 500000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 11340 ) ( 970080 * )
      NEW TopMetal2 2200 + SHAPE STRIPE ( 500000 0 ) ( * 1000000 ) + USE POWER ;
END SPECIALNETS
NETS 17 ;
    - clk_core ( PIN clk_core ) ( u_lane0.u_wr_sync.first\[0\]$_DFF_PP0_ CLK ) ( u_reset_core.stage\[0\]$_DFF_PN0_ CLK ) ( spare_lane0_4 CLK ) ( spare_resampler0_0_0 CLK ) + USE SIGNAL ;
    - clk_lane0 ( PIN clk_lane0 ) ( u_lane0.pin\[0\]$_DFF_PP0_ CLK ) ( spare_lane0_0 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_lane0_0 SCD ) + USE SIGNAL ;
    - spare_q ( spare_lane0_0 Q ) ( u_lane0.pin\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - spare_lane0_tie_low0 ( spare_lane0_low0 L_LO ) ( spare_lane0_0 D ) ( spare_lane0_0 SCE ) ( spare_lane0_1 A )
      ( spare_lane0_3 D ) ( spare_lane0_3 SCD ) ( spare_lane0_3 SCE ) ( spare_extra_0 A ) ( spare_lane0_0 RESET_B ) ( spare_lane0_4 SCE ) + USE SIGNAL ;
    - spare_lane0_tie_high0 ( spare_lane0_high0 L_HI ) ( spare_lane0_3 RESET_B ) ( spare_lane0_4 RESET_B ) ( spare_lane0_1 B ) + USE SIGNAL ;
    - spare_lane0_tie_low1 ( spare_lane0_low1 L_LO ) ( spare_lane0_4 D ) ( spare_lane0_4 SCD ) + USE SIGNAL ;
    - spare_apb_tie_low0 ( spare_apb_low0 L_LO ) ( spare_lane0_2 A ) + USE SIGNAL ;
    - spare_regs_0_tie_low0 ( spare_regs_0_low0 L_LO ) ( spare_regs_0_0 A ) + USE SIGNAL ;
    - spare_regs_1_tie_low0 ( spare_regs_1_low0 L_LO ) ( spare_regs_1_0 A ) + USE SIGNAL ;
    - spare_resampler0_0_tie_low0 ( spare_resampler0_0_low0 L_LO ) ( spare_resampler0_0_0 D ) ( spare_resampler0_0_0 SCD )
      ( spare_resampler0_0_0 SCE ) + USE SIGNAL ;
    - spare_resampler0_0_tie_high0 ( spare_resampler0_0_high0 L_HI ) ( spare_resampler0_0_0 RESET_B ) + USE SIGNAL ;
    - spare_load ( spare_lane0_2 Y ) ( u_reset_core.stage\[0\]$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
    - pin_q ( u_lane0.pin\[0\]$_DFF_PP0_ Q ) ( buffer_0 A ) + USE SIGNAL ;
    - pin_q_buffered ( buffer_0 X ) ( u_lane0.u_wr_sync.first\[0\]$_DFF_PP0_ SCD ) ( u_lane0.u_wr_sync.first\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_lane0.u_wr_sync.first\[0\]$_DFF_PP0_ Q ) + USE SIGNAL ;
    - one ( tie_0 L_HI ) ( u_reset_core.stage\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
END NETS
END DESIGN
