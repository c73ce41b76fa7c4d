VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pisgah_bow ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 120000 ) ;

COMPONENTS 4 ;
- u_slice0 bow_slice + FIXED ( 10000 2000 ) N ;
- u_slice1 bow_slice + FIXED ( 10000 26320 ) N ;
- u_slice2 bow_slice + FIXED ( 10000 60000 ) N ;
- u_slice3 bow_slice + FIXED ( 10000 84320 ) N ;
END COMPONENTS

PINS 4 ;
- slc0_data[0] + NET slc0_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 12000 ) N ;
- slc1_data[0] + NET slc1_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 36320 ) N ;
- slc2_data[0] + NET slc2_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 70000 ) N ;
- slc3_data[0] + NET slc3_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 94320 ) N ;
END PINS

NETS 4 ;
- slc0_data[0] ( PIN slc0_data[0] ) ( u_slice0 sl_data[0] ) ;
- slc1_data[0] ( PIN slc1_data[0] ) ( u_slice1 sl_data[0] ) ;
- slc2_data[0] ( PIN slc2_data[0] ) ( u_slice2 sl_data[0] ) ;
- slc3_data[0] ( PIN slc3_data[0] ) ( u_slice3 sl_data[0] ) ;
END NETS
END DESIGN
