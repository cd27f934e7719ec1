# Two signal nets on neighbouring M6 tracks, 32 nm apart, and one supply stripe
# of each rail: the router's checker must find no marker (scripts/route_check.sh).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_check ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
GCELLGRID X 0 DO 11 STEP 1000 ;
GCELLGRID Y 0 DO 11 STEP 1000 ;
TRACKS Y 48 DO 156 STEP 64 LAYER M6 ;
TRACKS X 48 DO 156 STEP 64 LAYER M7 ;
PINS 6 ;
  - a_in + NET net_a + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -16 -16 ) ( 16 16 ) + FIXED ( 1016 5040 ) N ;
  - a_out + NET net_a + DIRECTION OUTPUT + USE SIGNAL + LAYER M6 ( -16 -16 ) ( 16 16 ) + FIXED ( 8984 5040 ) N ;
  - b_in + NET net_b + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -16 -16 ) ( 16 16 ) + FIXED ( 1016 5104 ) N ;
  - b_out + NET net_b + DIRECTION OUTPUT + USE SIGNAL + LAYER M6 ( -16 -16 ) ( 16 16 ) + FIXED ( 8984 5104 ) N ;
  - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER M6 ( -16 -16 ) ( 16 16 ) + FIXED ( 1016 8000 ) N ;
  - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + LAYER M6 ( -16 -16 ) ( 16 16 ) + FIXED ( 1016 2000 ) N ;
END PINS
SPECIALNETS 2 ;
  - VDD ( PIN VDD ) + USE POWER
    + ROUTED M6 32 + SHAPE STRIPE ( 1000 8000 ) ( 9000 8000 ) ;
  - VSS ( PIN VSS ) + USE GROUND
    + ROUTED M6 32 + SHAPE STRIPE ( 1000 2000 ) ( 9000 2000 ) ;
END SPECIALNETS
NETS 2 ;
  - net_a ( PIN a_in ) ( PIN a_out )
    + ROUTED M6 ( 1000 5040 ) ( 9000 * ) ;
  - net_b ( PIN b_in ) ( PIN b_out )
    + ROUTED M6 ( 1000 5104 ) ( 9000 * ) ;
END NETS
END DESIGN
