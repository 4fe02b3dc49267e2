VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xdn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 2 ;
    - u_blend/ref_q_reg_0_ sg13g2_dfrbpq_1 + PLACED ( 10080 7560 ) N ;
    - u_blend/ref_q_reg_1_ sg13g2_dfrbpq_1 + PLACED ( 15840 7560 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 0 ) ( 150 300 )
        + PLACED ( 20160 0 ) N ;
END PINS
END DESIGN
