VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pteropod ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 1000000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 15 ;
    - u_regs._1_ sg13g2_nand2_1 + PLACED ( 580320 11340 ) N ;
    - u_regs._2_ sg13g2_nand2_1 + PLACED ( 583200 11340 ) N ;
    - u_regs._3_ sg13g2_inv_1 + PLACED ( 586080 11340 ) N ;
    - u_regs.state$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 560160 15120 ) FS ;
    - spare_regs_0_0 sg13g2_nand2_1 + FIXED ( 600000 11340 ) N ;
    - spare_regs_0_1 sg13g2_nand2_1 + FIXED ( 602880 11340 ) N ;
    - spare_regs_0_2 sg13g2_inv_1 + FIXED ( 605760 11340 ) N ;
    - spare_regs_0_3 sg13g2_nor2_1 + FIXED ( 607680 11340 ) N ;
    - spare_regs_0_4 sg13g2_sdfrbp_1 + FIXED ( 600000 15120 ) FS ;
    - spare_regs_0_5 sg13g2_inv_1 + FIXED ( 610560 11340 ) N ;
    - spare_regs_0_low0 sg13g2_tielo + FIXED ( 612480 11340 ) N ;
    - spare_regs_0_high0 sg13g2_tiehi + FIXED ( 614400 11340 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 616320 11340 ) N ;
    - FILLER_1_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 618240 15120 ) FS ;
    - FILLER_1_1 sg13g2_fill_1 + SOURCE DIST + PLACED ( 622080 15120 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1200000 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 431040 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 451200 360 ) N ;
END PINS
NETS 11 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_regs.state$_DFF_PP0_ SCD ) + USE SIGNAL
      + ROUTED Metal2 ( 431040 360 ) ( * 17640 )
      NEW Metal3 ( 431040 17640 ) ( 561600 * ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_regs._3_ Y ) + USE SIGNAL
      + ROUTED Metal2 ( 451200 360 ) ( * 12600 )
      NEW Metal3 ( 451200 12600 ) ( 586800 * ) ;
    - clk_core ( PIN clk_core ) ( spare_regs_0_4 CLK ) ( u_regs.state$_DFF_PP0_ CLK ) + USE SIGNAL
      + ROUTED Metal2 ( 1200000 360 ) ( * 13000 )
      NEW Metal3 ( 560400 13000 ) ( 1200000 * ) ;
    - logic_a ( u_regs._1_ Y ) ( spare_regs_0_0 A ) ( spare_regs_0_1 A ) ( spare_regs_0_2 A ) ( spare_regs_0_3 A )
      ( spare_regs_0_4 D ) + USE SIGNAL
      + ROUTED Metal2 ( 581040 12600 ) ( * 16200 )
      NEW Metal3 ( 581040 16200 ) ( 608400 * )
      NEW Metal2 ( 581040 16200 ) Via2_YX
      NEW Metal1 ( 581040 12600 ) Via1_YY ;
    - logic_b ( u_regs.state$_DFF_PP0_ Q ) ( spare_regs_0_0 B ) + USE SIGNAL
      + ROUTED Metal2 ( 570000 16800 ) ( * 12600 )
      NEW Metal3 ( 570000 12600 ) ( 601200 * ) ;
    - eco_0 ( spare_regs_0_0 Y ) ( u_regs._2_ A ) + USE SIGNAL ;
    - eco_1 ( spare_regs_0_1 Y ) ( u_regs._2_ B ) + USE SIGNAL ;
    - eco_3 ( spare_regs_0_3 Y ) ( u_regs.state$_DFF_PP0_ D ) + USE SIGNAL ;
    - eco_4 ( spare_regs_0_4 Q ) ( u_regs._3_ A ) + USE SIGNAL ;
    - spare_regs_0_tie_low0 ( spare_regs_0_low0 L_LO ) ( spare_regs_0_1 B ) ( spare_regs_0_4 SCD ) ( spare_regs_0_4 SCE )
      ( spare_regs_0_5 A ) + USE SIGNAL ;
    - spare_regs_0_tie_high0 ( spare_regs_0_high0 L_HI ) ( spare_regs_0_4 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
