VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lbist_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 95040 95040 ) ;
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 47532 96 ) N ;
    - link_tx[0] + NET link_tx[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 2028 94944 ) N ;
    - ring_in[0] + NET ring_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 94944 47532 ) N ;
    - ring_out[0] + NET ring_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96 47532 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) + USE CLOCK ;
    - link_tx[0] ( PIN link_tx[0] ) + USE SIGNAL ;
    - ring_in[0] ( PIN ring_in[0] ) + USE SIGNAL ;
    - ring_out[0] ( PIN ring_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
