VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1250400 360 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + PLACED ( 1250880 360 ) N ;
END PINS
END DESIGN
