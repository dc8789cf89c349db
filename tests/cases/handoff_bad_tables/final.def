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
