VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bow_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 5 ;
- u_slice_flop SDFHx1_ASAP7_75t_R + PLACED ( 5000 5130 ) N ;
- u_core_flop SDFHx1_ASAP7_75t_R + PLACED ( 10000 5130 ) N ;
- u_chain1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 10260 ) N ;
- u_chain2 SDFHx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
- u_chain3 SDFHx1_ASAP7_75t_R + PLACED ( 15000 10260 ) N ;
END COMPONENTS

PINS 11 ;
- clk_slc + NET clk_slc + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 10000 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 10000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 1000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 2000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 3000 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 4000 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 5000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 6000 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 7000 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 8000 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 9000 ) N ;
END PINS

NETS 12 ;
- clk_slc ( PIN clk_slc ) ( u_slice_flop CLK ) ( u_chain1 CLK ) ( u_chain2 CLK ) ;
- clk_core ( PIN clk_core ) ( u_core_flop CLK ) ( u_chain3 CLK ) ;
- scan_en ( PIN scan_en ) ( u_slice_flop SE ) ( u_core_flop SE ) ( u_chain1 SE ) ( u_chain2 SE ) ( u_chain3 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_slice_flop SI ) ;
- chain0_link ( u_slice_flop QN ) ( u_core_flop SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_core_flop QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_chain1 SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( u_chain1 QN ) ;
- scan_in[2] ( PIN scan_in[2] ) ( u_chain2 SI ) ;
- scan_out[2] ( PIN scan_out[2] ) ( u_chain2 QN ) ;
- scan_in[3] ( PIN scan_in[3] ) ( u_chain3 SI ) ;
- scan_out[3] ( PIN scan_out[3] ) ( u_chain3 QN ) ;
END NETS
END DESIGN
