# generated-by: a hand-written abstract with six faults
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO xdn
  FOREIGN xdn 0 0 ;
  CLASS BLOCK ;
  SIZE 2316.48 BY 1500 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1124.58 0 1124.78 0.72 ;
    END
  END clk
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 200.24 0.72 200.44 ;
    END
  END s_axis_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal5 ;
        RECT  59.9 7.34 62.1 1539.09 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2316.48 1546.02 ;
    LAYER Metal2 ;
     RECT  0 0 1123.37 1546.02 ;
     RECT  1123.37 0.93 1123.99 1546.02 ;
     RECT  1123.99 0 2316.48 1546.02 ;
    LAYER Metal3 ;
     RECT  0 0 2316.48 1546.02 ;
    LAYER Metal4 ;
     RECT  0 0 1000 1546.02 ;
     RECT  1010 0 2316.48 1546.02 ;
    LAYER Metal5 ;
     RECT  0 0 2316.48 1546.02 ;
    LAYER TopMetal2 ;
     RECT  0 0 2316.48 1546.02 ;
  END
END xdn
END LIBRARY
