VERSION 5.8 ;
DESIGN xdn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2316480 1546020 ) ;
END DESIGN
