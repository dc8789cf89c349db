VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pteropod
  FOREIGN pteropod 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 50.4 ;
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  49.9 24.64 50.1 25.36 ;
    END
  END apb_psel
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  49.9 0 50.1 0.72 ;
    END
  END clk_core
  PIN lane0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  0 24.9 0.72 25.1 ;
    END
  END lane0_data[0]
  PIN lane0_sync
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 19.9 0.72 20.1 ;
    END
  END lane0_sync
  PIN pix_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 19.9 0.72 20.1 ;
    END
  END pix_valid
  PIN scan_in[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  29.9 0 30.1 0.72 ;
    END
  END scan_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  18.9 5 21.1 45 ;
        RECT  39.9 5 42.1 45 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 50.4 ;
  END
END pteropod
END LIBRARY
