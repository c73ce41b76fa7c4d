VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pisgah_bow ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 72036 98460 ) ;

ROW core_south asap7sc7p5t 1080 1080 N DO 1294 BY 1 STEP 54 0 ;
ROW core_north asap7sc7p5t 1080 97110 N DO 1294 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- u_slice0 bow_slice + FIXED ( 17280 6480 ) N ;
- u_slice1 bow_slice + FIXED ( 17280 28080 ) N ;
- u_slice2 bow_slice + FIXED ( 17280 49680 ) N ;
- u_slice3 bow_slice + FIXED ( 17280 71280 ) N ;
- u_deskew0.u_ram_lo.u_macro fakeregfile_64x64 + FIXED ( 39106 6480 ) FN ;
- u_fifo0.u_ram.u_macro fakeregfile_128x64 + FIXED ( 62586 6480 ) N ;
END COMPONENTS

PINS 4 ;
- slc0_data[0] + NET slc0_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 16480 ) N ;
- slc1_data[0] + NET slc1_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 38080 ) N ;
- slc2_data[0] + NET slc2_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 59680 ) N ;
- slc3_data[0] + NET slc3_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 81280 ) N ;
END PINS

NETS 4 ;
- slc0_data[0] ( PIN slc0_data[0] ) ( u_slice0 sl_data[0] ) ;
- slc1_data[0] ( PIN slc1_data[0] ) ( u_slice1 sl_data[0] ) ;
- slc2_data[0] ( PIN slc2_data[0] ) ( u_slice2 sl_data[0] ) ;
- slc3_data[0] ( PIN slc3_data[0] ) ( u_slice3 sl_data[0] ) ;
END NETS
END DESIGN
