VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pteropod ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 1 ;
    - tie_0 sg13g2_tiehi + PLACED ( 10080 11340 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -20000 ) ( 1100 20000 )
        + FIXED ( 20000 25000 ) N
      + PORT
        + LAYER TopMetal1 ( -1100 -20000 ) ( 1100 20000 )
        + FIXED ( 40000 25000 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 50000 25000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 50000 360 ) N ;
    - lane0_data[0] + NET lane0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 25000 ) N ;
    - lane0_sync + NET lane0_sync + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + PLACED ( 360 20000 ) E ;
    - pix_valid + NET pix_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 99640 20000 ) N ;
    - rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 99640 30000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 30000 360 ) N ;
END PINS
END DESIGN
