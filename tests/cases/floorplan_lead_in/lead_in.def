VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pisgah_bow ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;

COMPONENTS 3 ;
- u_slice0 bow_slice + FIXED ( 10000 5000 ) N ;
- u_slc0_input.word[0] SDFHx1_ASAP7_75t_R + PLACED ( 3000 5130 ) N ;
- u_slc0_input.word[1] SDFHx1_ASAP7_75t_R + PLACED ( 3000 10260 ) N ;
END COMPONENTS

PINS 5 ;
- slc0_data[0] + NET slc0_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 14000 ) N ;
- clk_slc0 + NET clk_slc0 + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 16000 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 39904 16000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 12000 96 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 13000 96 ) N ;
END PINS

NETS 7 ;
- slc0_data[0] ( PIN slc0_data[0] ) ( u_slc0_input.word[0] D ) ;
- sl_data_0 ( u_slc0_input.word[0] QN ) ( u_slice0 sl_data[0] ) ( u_slc0_input.word[1] SI ) ;
- clk_slc0 ( PIN clk_slc0 ) ( u_slc0_input.word[0] CLK ) ;
- clk_core ( PIN clk_core ) ( u_slc0_input.word[1] CLK ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_slc0_input.word[0] SI ) ;
- lead_in_end ( u_slc0_input.word[1] QN ) ( u_slice0 scan_in[1] ) ;
- scan_out[1] ( PIN scan_out[1] ) ( u_slice0 scan_out[1] ) ;
END NETS
END DESIGN
