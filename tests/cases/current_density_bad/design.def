# Supply grid of xdn cut down to one rail via stack at (1043.8, 185.22) and the cells beside it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xdn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 1039000 180000 ) ( 1049000 191000 ) ;
VIAS 5 ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
    - via2_3_2200_440_1_5_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
    - via3_4_2200_440_1_5_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 5  ;
    - via4_5_2200_440_1_5_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
    - via5_6_2200_440_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 470 420  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 6 ;
    - FILLER_47_2146 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1039680 185220 ) FS ;
    - FILLER_47_2148 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1040640 185220 ) FS ;
    - FILLER_47_2157 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1044960 185220 ) FS ;
    - clkbuf_19_45__f_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 1045920 185220 ) FS ;
    - u_dwt_fwd/u_level1/_1850_ sg13g2_xnor2_1 + PLACED ( 1041120 185220 ) FS ;
    - u_dwt_fwd/u_level1/fwd_column_high\[13\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1039200 181440 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 1039000 185220 ) ( 1049000 185220 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 1043800 180000 ) ( 1043800 191000 )
      NEW Metal5 620 + SHAPE DRCFILL ( 1042835 185220 ) ( 1044765 185220 )
      NEW Metal5 0 + SHAPE STRIPE ( 1043800 185220 ) via5_6_2200_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 1043800 185220 ) via4_5_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 1043800 185220 ) via3_4_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 1043800 185220 ) via2_3_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 1043800 185220 ) via1_2_2200_440_1_5_410_410 ;
END SPECIALNETS
END DESIGN
