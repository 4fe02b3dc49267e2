# Frozen outline of xdn with the macros and two flops alone: the starting utilization misses
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xdn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2316480 1546020 ) ;
ROW ROW_0 CoreSite 9600 7560 N DO 4786 BY 1 STEP 480 0 ;
ROW ROW_404 CoreSite 9600 1534680 N DO 4786 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_coef_mem/u_bank0/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 252960 192780 ) FS ;
    - u_coef_mem/u_bank1/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1138080 192780 ) FS ;
    - u_coef_mem/u_bank2/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 252960 1058400 ) N ;
    - u_coef_mem/u_bank3/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1138080 1058400 ) N ;
    - u_dwt_fwd/u_line_buffer/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 334560 7560 ) FS ;
    - u_dwt_inv/u_line_buffer/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1138080 1303210 ) N ;
    - u_reset_sync/stage1_q sg13g2_dfrbpq_1 + PLACED ( 1200000 60480 ) N ;
    - u_reset_sync/stage2_q sg13g2_dfrbpq_1 + PLACED ( 1210080 60480 ) N ;
END COMPONENTS
END DESIGN
