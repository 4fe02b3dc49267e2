# The small base after a metal-only ECO that gives each spare inverter's input to a base net: upper, with
# its Metal4 branch, and lower. Net moved has its Metal3 wire one track higher than in the base, and net
# stray has the wiring of no base net.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xdn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 15120 ) ;
ROW ROW_1 CoreSite 0 3780 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 FS DO 250 BY 1 STEP 480 0 ;
TRACKS X 480 DO 249 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 35 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 249 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 35 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 249 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 35 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 249 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 35 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 249 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 35 STEP 420 LAYER Metal5 ;
COMPONENTS 10 ;
    - u_drive sg13g2_inv_1 + FIXED ( 19200 3780 ) N ;
    - u_load sg13g2_inv_1 + FIXED ( 28800 3780 ) N ;
    - u_spare sg13g2_inv_1 + FIXED ( 38400 3780 ) N ;
    - u_a sg13g2_inv_1 + FIXED ( 48000 3780 ) N ;
    - u_b sg13g2_inv_1 + FIXED ( 57600 3780 ) N ;
    - u_spare2 sg13g2_inv_1 + FIXED ( 67200 3780 ) N ;
    - u_c sg13g2_inv_1 + FIXED ( 76800 3780 ) N ;
    - u_d sg13g2_inv_1 + FIXED ( 86400 3780 ) N ;
    - u_e sg13g2_inv_1 + FIXED ( 96000 3780 ) N ;
    - u_f sg13g2_inv_1 + FIXED ( 105600 3780 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 4 ;
    - upper ( u_drive Y ) ( u_load A ) ( u_spare A ) + USE SIGNAL
      + ROUTED Metal3 ( 20160 7140 ) ( 29280 * )
      NEW Metal2 ( 20160 5460 ) ( * 7140 )
      NEW Metal2 ( 29280 5460 ) ( * 7140 )
      NEW Metal4 ( 24000 7140 ) ( * 10920 )
      NEW Metal2 ( 20160 7140 ) Via2_YX
      NEW Metal2 ( 29280 7140 ) Via2_YX
      NEW Metal3 ( 24000 7140 ) Via3_XY
      NEW Metal1 ( 20160 5460 ) Via1_YY
      NEW Metal1 ( 29280 5460 ) Via1_XY ;
    - lower ( u_a Y ) ( u_b A ) ( u_spare2 A ) + USE SIGNAL
      + ROUTED Metal3 ( 48960 7140 ) ( 58080 * )
      NEW Metal2 ( 48960 5460 ) ( * 7140 )
      NEW Metal2 ( 58080 5460 ) ( * 7140 )
      NEW Metal2 ( 48960 7140 ) Via2_YX
      NEW Metal2 ( 58080 7140 ) Via2_YX
      NEW Metal1 ( 48960 5460 ) Via1_YY
      NEW Metal1 ( 58080 5460 ) Via1_XY ;
    - moved ( u_c Y ) ( u_d A ) + USE SIGNAL
      + ROUTED Metal3 ( 77760 7560 ) ( 86880 * )
      NEW Metal2 ( 77760 5460 ) ( * 7560 )
      NEW Metal2 ( 86880 5460 ) ( * 7560 )
      NEW Metal2 ( 77760 7560 ) Via2_YX
      NEW Metal2 ( 86880 7560 ) Via2_YX
      NEW Metal1 ( 77760 5460 ) Via1_YY
      NEW Metal1 ( 86880 5460 ) Via1_XY ;
    - stray ( u_e Y ) ( u_f A ) + USE SIGNAL
      + ROUTED Metal3 ( 96960 7980 ) ( 106080 * )
      NEW Metal2 ( 96960 5460 ) ( * 7980 )
      NEW Metal2 ( 106080 5460 ) ( * 7980 )
      NEW Metal2 ( 96960 7980 ) Via2_YX
      NEW Metal2 ( 106080 7980 ) Via2_YX
      NEW Metal1 ( 96960 5460 ) Via1_YY
      NEW Metal1 ( 106080 5460 ) Via1_XY ;
END NETS
END DESIGN
