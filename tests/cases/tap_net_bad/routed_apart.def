# The small ECO as routed, but the tap of upper stops at its Via2, 280 nm short of the block pin.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xdn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 15120 ) ;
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
PINS 1 ;
    - eco_tap_anchor_0 + NET upper__tap + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -940 ) ( 100 940 )
        + FIXED ( 29280 6300 ) N ;
END PINS
SPECIALNETS 5 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
    - moved ( u_c Y ) ( u_d A ) + USE SIGNAL
      + ROUTED Metal3 200 ( 77660 7560 ) ( 86980 7560 )
      NEW Metal2 200 ( 77760 5360 ) ( 77760 7660 )
      NEW Metal2 200 ( 86880 5360 ) ( 86880 7660 )
      NEW Metal2 0 ( 77760 7560 ) Via2_YX
      NEW Metal2 0 ( 86880 7560 ) Via2_YX
      NEW Metal1 0 ( 77760 5460 ) Via1_YY
      NEW Metal1 0 ( 86880 5460 ) Via1_XY ;
    - stray ( u_e Y ) ( u_f A ) + USE SIGNAL
      + ROUTED Metal3 200 ( 96860 7980 ) ( 106180 7980 )
      NEW Metal2 200 ( 96960 5360 ) ( 96960 8080 )
      NEW Metal2 200 ( 106080 5360 ) ( 106080 8080 )
      NEW Metal2 0 ( 96960 7980 ) Via2_YX
      NEW Metal2 0 ( 106080 7980 ) Via2_YX
      NEW Metal1 0 ( 96960 5460 ) Via1_YY
      NEW Metal1 0 ( 106080 5460 ) Via1_XY ;
    - upper ( u_drive Y ) ( u_load A ) + USE SIGNAL
      + ROUTED Metal3 200 ( 20060 7140 ) ( 29380 7140 )
      NEW Metal2 200 ( 20160 5360 ) ( 20160 7240 )
      NEW Metal2 200 ( 29280 5360 ) ( 29280 7240 )
      NEW Metal4 200 ( 24000 7040 ) ( 24000 11020 )
      NEW Metal2 0 ( 20160 7140 ) Via2_YX
      NEW Metal2 0 ( 29280 7140 ) Via2_YX
      NEW Metal3 0 ( 24000 7140 ) Via3_XY
      NEW Metal1 0 ( 20160 5460 ) Via1_YY
      NEW Metal1 0 ( 29280 5460 ) Via1_XY ;
END SPECIALNETS
NETS 2 ;
    - lower ( u_a Y ) ( u_b A ) ( u_spare2 A ) + USE SIGNAL
      + ROUTED Metal3 ( 58080 7140 ) ( 67680 * )
      NEW Metal3 ( 48960 7140 ) ( 58080 * )
      NEW Metal2 ( 67680 5460 ) ( * 7140 )
      NEW Metal2 ( 58080 5460 ) ( * 7140 )
      NEW Metal2 ( 48960 5460 ) ( * 7140 )
      NEW Metal2 ( 67680 7140 ) Via2_YX
      NEW Metal2 ( 58080 7140 ) Via2_YX
      NEW Metal2 ( 48960 7140 ) Via2_YX
      NEW Metal1 ( 67680 5460 ) Via1_XY
      NEW Metal1 ( 58080 5460 ) Via1_XY
      NEW Metal1 ( 48960 5460 ) Via1_YY ;
    - upper__tap ( PIN eco_tap_anchor_0 ) ( u_spare A ) + USE SIGNAL
      + ROUTED Metal3 ( 28800 6300 ) ( 38880 * )
      NEW Metal2 ( 38880 5460 ) ( * 6300 )
      NEW Metal2 ( 38880 6300 ) Via2_YX
      NEW Metal2 ( 28800 6300 ) Via2_YX
      NEW Metal1 ( 38880 5460 ) Via1_XY ;
END NETS
END DESIGN
