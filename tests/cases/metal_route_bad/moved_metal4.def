# The layout with the held net's Metal4 stub 0.42 um longer
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xdn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1020000 15120 ) ;
ROW ROW_1 CoreSite 0 3780 N DO 2125 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 FS DO 2125 BY 1 STEP 480 0 ;
TRACKS X 480 DO 2124 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 35 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 2124 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 35 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 2124 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 35 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 2124 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 35 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 2124 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 35 STEP 420 LAYER Metal5 ;
NONDEFAULTRULES 1 ;
    - WIDE
      + LAYER Metal1 WIDTH 160 SPACING 520
      + LAYER Metal2 WIDTH 400 SPACING 400
      + LAYER Metal3 WIDTH 400 SPACING 400
      + LAYER Metal4 WIDTH 200 SPACING 560
      + LAYER Metal5 WIDTH 200 SPACING 440
      + LAYER TopMetal1 WIDTH 1640 SPACING 1640
      + LAYER TopMetal2 WIDTH 2000 SPACING 4000
    ;
END NONDEFAULTRULES
COMPONENTS 6 ;
    - u_near sg13g2_inv_1 + FIXED ( 9600 3780 ) N ;
    - u_drive sg13g2_inv_1 + FIXED ( 19200 3780 ) N ;
    - u_load sg13g2_inv_1 + FIXED ( 28800 3780 ) N ;
    - u_far sg13g2_inv_1 + FIXED ( 1009920 3780 ) N ;
    - u_clock sg13g2_inv_1 + FIXED ( 48000 3780 ) N ;
    - u_clocked sg13g2_inv_1 + FIXED ( 67200 3780 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 4 ;
    - float ( u_near A ) ( u_far A ) + USE SIGNAL ;
    - held\[0\] ( u_drive Y ) ( u_load A ) + USE SIGNAL
      + ROUTED Metal3 ( 20160 7140 ) ( 29280 * )
      NEW Metal2 ( 20160 5460 ) ( * 7140 )
      NEW Metal2 ( 29280 5460 ) ( * 7140 )
      NEW Metal4 ( 24000 7140 ) ( * 11340 )
      NEW Metal2 ( 20160 7140 ) Via2_YX
      NEW Metal2 ( 29280 7140 ) Via2_YX
      NEW Metal3 ( 24000 7140 ) Via3_XY
      NEW Metal1 ( 20160 5460 ) Via1_YY
      NEW Metal1 ( 29280 5460 ) Via1_XY
      NEW Metal2 ( 29280 5460 ) RECT ( -125 -125 -100 -80 ) ;
    - near_out ( u_near Y ) + USE SIGNAL ;
    - wide_clock ( u_clock Y ) ( u_clocked A ) + USE CLOCK + NONDEFAULTRULE WIDE
      + ROUTED Metal3 ( 48960 10500 ) ( 67680 * 300 )
      NEW Metal2 TAPER ( 48960 5460 ) ( * 6300 )
      NEW Metal2 ( 48960 6300 ) ( * 10500 )
      NEW Metal2 ( 67680 5460 ) ( * 10500 )
      NEW Metal2 ( 67680 11340 ) ( 68160 * )
      NEW Metal2 ( 48960 10500 ) Via2_YX
      NEW Metal2 ( 67680 10500 ) Via2_YX
      NEW Metal1 TAPER ( 48960 5460 ) Via1_YY
      NEW Metal1 ( 67680 5460 ) Via1_XY ;
END NETS
END DESIGN
