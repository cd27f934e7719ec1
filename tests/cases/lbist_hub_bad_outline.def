VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lbist_hub ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 446000 218000 ) ;

COMPONENTS 8 ;
- u_slice0 lbist_slice + FIXED ( 4000 122000 ) N ;
- u_slice1 lbist_slice + FIXED ( 111000 122000 ) N ;
- u_slice2 lbist_slice + FIXED ( 243000 122000 ) N ;
- u_slice3 lbist_slice + FIXED ( 345000 122000 ) N ;
- u_slice4 lbist_slice + FIXED ( 345000 4000 ) S ;
- u_slice5 lbist_slice + FIXED ( 243000 4000 ) FN ;
- u_slice6 lbist_slice + FIXED ( 111000 4000 ) S ;
- u_slice7 lbist_slice + FIXED ( 4000 4000 ) S ;
END COMPONENTS

PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M6 ( -150 -16 ) ( 150 16 ) + PLACED ( 150 109000 ) N ;
- link0_tx[0] + NET link0_tx[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -16 -150 ) ( 16 150 ) + PLACED ( 6012 150 ) N ;
- mesh_n_in[0] + NET mesh_n_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -16 -150 ) ( 16 150 ) + PLACED ( 220012 217850 ) N ;
- s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -16 -150 ) ( 16 150 ) + PLACED ( 50016 217850 ) N ;
END PINS

NETS 4 ;
- clk ( PIN clk ) ;
- link0_tx[0] ( PIN link0_tx[0] ) ;
- mesh_n_in[0] ( PIN mesh_n_in[0] ) ;
- s_axi_awvalid ( PIN s_axi_awvalid ) ;
END NETS

END DESIGN
