# Square core of the bad floorplan: starting utilization and aspect ratio both miss
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xdn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1836960 1836540 ) ;
ROW ROW_0 CoreSite 9600 7560 N DO 3787 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 1825200 N DO 3787 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_coef_mem/u_bank0/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 84000 287280 ) N ;
    - u_coef_mem/u_bank1/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 968640 287280 ) FS ;
    - u_coef_mem/u_bank2/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 84000 748440 ) N ;
    - u_coef_mem/u_bank3/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 968640 748440 ) N ;
    - u_dwt_fwd/u_line_buffer/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 165600 7560 ) FS ;
    - u_dwt_inv/u_line_buffer/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 968640 1083970 ) N ;
    - u_reset_sync/stage1_q sg13g2_dfrbpq_1 + PLACED ( 1200000 60480 ) N ;
    - u_reset_sync/stage2_q sg13g2_dfrbpq_1 + PLACED ( 1210080 60480 ) N ;
    - data_q sg13g2_sdfrbpq_1 + PLACED ( 1220160 60480 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1300000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1310000 360 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 500000 1228140 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( data_q SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( data_q Q ) + USE SIGNAL ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( data_q D ) + USE SIGNAL ;
END NETS
END DESIGN
