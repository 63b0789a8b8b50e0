VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN foggia_brg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 28000 ) ;
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 5016 150 ) N ;
    - cxl0_req_valid + NET cxl0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 20016 ) N ;
    - mem0_req_valid + NET mem0_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -16 ) ( 150 16 )
        + FIXED ( 19850 20016 ) N ;
END PINS
END DESIGN
