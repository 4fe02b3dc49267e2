# Bad case of scripts/hold_cells.py: COMPONENTS declares three cells and lists two, so the count fails.
VERSION 5.8 ;
DESIGN xdn ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 1000 2000 ) N ;
    - u_coef_mem/u_bank0/hold2 sg13g2_buf_1 + PLACED ( 3000 2000 ) N ;
END COMPONENTS
END DESIGN
