VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN katsura_siso ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3740000 1870000 ) ;
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -300 -100 ) ( 300 100 )
        + PLACED ( 300 30000 ) E ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -300 -100 ) ( 300 100 )
        + PLACED ( 300 935000 ) E ;
    - out_valid[0] + NET out_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -300 -100 ) ( 300 100 )
        + PLACED ( 300 1500000 ) E ;
    - out_valid[1] + NET out_valid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -300 -100 ) ( 300 100 )
        + PLACED ( 3739700 1100000 ) W ;
END PINS
END DESIGN
