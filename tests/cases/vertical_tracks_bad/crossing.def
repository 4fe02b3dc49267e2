# Four banks with the grid over all of Metal2 and Metal4 but a 3 um gap in the spine, which leaves
# 3 free tracks a layer, and 7 nets from the south edge to the north edge across both bank rows
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xdn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600000 700000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 3333 BY 1 STEP 480 0 ;
TRACKS X 480 DO 3333 STEP 480 LAYER Metal2 ;
TRACKS X 480 DO 3333 STEP 480 LAYER Metal4 ;
COMPONENTS 4 ;
    - u_coef_mem/u_bank0/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10000 100000 ) FS ;
    - u_coef_mem/u_bank1/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 814480 100000 ) FS ;
    - u_coef_mem/u_bank2/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10000 400000 ) N ;
    - u_coef_mem/u_bank3/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 814480 400000 ) N ;
END COMPONENTS
PINS 14 ;
    - cross0_in + NET cross0 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 100000 0 ) N ;
    - cross0_out + NET cross0 + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -200 ) ( 100 0 ) + PLACED ( 100000 700000 ) N ;
    - cross1_in + NET cross1 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 300000 0 ) N ;
    - cross1_out + NET cross1 + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -200 ) ( 100 0 ) + PLACED ( 300000 700000 ) N ;
    - cross2_in + NET cross2 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 500000 0 ) N ;
    - cross2_out + NET cross2 + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -200 ) ( 100 0 ) + PLACED ( 500000 700000 ) N ;
    - cross3_in + NET cross3 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 700000 0 ) N ;
    - cross3_out + NET cross3 + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -200 ) ( 100 0 ) + PLACED ( 700000 700000 ) N ;
    - cross4_in + NET cross4 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 900000 0 ) N ;
    - cross4_out + NET cross4 + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -200 ) ( 100 0 ) + PLACED ( 900000 700000 ) N ;
    - cross5_in + NET cross5 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 1100000 0 ) N ;
    - cross5_out + NET cross5 + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -200 ) ( 100 0 ) + PLACED ( 1100000 700000 ) N ;
    - cross6_in + NET cross6 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 1300000 0 ) N ;
    - cross6_out + NET cross6 + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -200 ) ( 100 0 ) + PLACED ( 1300000 700000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + RECT Metal2 ( 0 0 ) ( 803000 700000 ) + RECT Metal2 ( 806000 0 ) ( 1599840 700000 )
      + RECT Metal4 ( 0 0 ) ( 803000 700000 ) + RECT Metal4 ( 806000 0 ) ( 1599840 700000 ) ;
END SPECIALNETS
NETS 7 ;
    - cross0 ( PIN cross0_in ) ( PIN cross0_out ) + USE SIGNAL ;
    - cross1 ( PIN cross1_in ) ( PIN cross1_out ) + USE SIGNAL ;
    - cross2 ( PIN cross2_in ) ( PIN cross2_out ) + USE SIGNAL ;
    - cross3 ( PIN cross3_in ) ( PIN cross3_out ) + USE SIGNAL ;
    - cross4 ( PIN cross4_in ) ( PIN cross4_out ) + USE SIGNAL ;
    - cross5 ( PIN cross5_in ) ( PIN cross5_out ) + USE SIGNAL ;
    - cross6 ( PIN cross6_in ) ( PIN cross6_out ) + USE SIGNAL ;
END NETS
END DESIGN
