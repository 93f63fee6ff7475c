VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO adccal
  FOREIGN adccal 0 0 ;
  CLASS BLOCK ;
  SIZE 120 BY 86 ;
  SYMMETRY X Y ;
  PIN clk_adc
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  22.94 0 23.14 0.72 ;
    END
  END clk_adc
  PIN raw_code0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  23.9 0 24.1 0.72 ;
    END
  END raw_code0[0]
  PIN raw_code0[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  24.86 0 25.06 0.72 ;
    END
  END raw_code0[1]
  PIN corr_sample0[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  119.28 8.3 120 8.5 ;
    END
  END corr_sample0[0]
  PIN corr_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  119.28 10.4 120 10.6 ;
    END
  END corr_valid
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  72.86 85.28 73.06 86 ;
    END
  END pclk
  PIN prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  74.78 85.28 74.98 86 ;
    END
  END prdata[0]
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 31.4 0.72 31.6 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 42.74 0.72 42.94 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  27.76 2 29.96 84 ;
        RECT  103.36 2 105.56 84 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  65.56 2 67.76 84 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 120 86 ;
    LAYER Metal2 ;
     RECT  0 0 120 86 ;
    LAYER Metal3 ;
     RECT  0 0 120 86 ;
    LAYER Metal4 ;
     RECT  0 0 120 86 ;
    LAYER Metal5 ;
     RECT  0 0 120 86 ;
  END
END adccal

END LIBRARY
