# generated-by: a hand-written copy of reference.lef with a shorter outline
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
        RECT  1123.99 0 1124.19 0.72 ;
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
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2315.76 640.64 2316.48 640.84 ;
    END
  END m_axis_tvalid
  PIN mbist_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1410.17 0 1410.37 0.72 ;
    END
  END mbist_done
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  59.9 7.34 62.1 1539.09 ;
        RECT  135.5 7.34 137.7 1539.09 ;
        RECT  211.1 7.34 213.3 1539.09 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  22.1 6.93 24.3 1538.68 ;
        RECT  97.7 6.93 99.9 1538.68 ;
        RECT  173.3 6.93 175.5 1538.68 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2316.48 1546.02 ;
    LAYER Metal2 ;
     RECT  0 0 1123.78 1546.02 ;
     RECT  1123.78 0.93 1124.4 1546.02 ;
     RECT  1124.4 0 1409.96 1546.02 ;
     RECT  1409.96 0.93 1410.58 1546.02 ;
     RECT  1410.58 0 2316.48 1546.02 ;
    LAYER TopMetal1 ;
     RECT  0 0 20.46 1546.02 ;
     RECT  25.94 0 2316.48 1546.02 ;
  END
END xdn

END LIBRARY
