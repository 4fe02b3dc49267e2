VERSION 5.8 ;
DESIGN xdn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 13600 7340 ) ( 13600 392660 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 89200 7340 ) ( 89200 392660 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 51400 7340 ) ( 51400 392660 ) ;
END SPECIALNETS
END DESIGN
