VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pisgah_bow ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 100000 ) ;

COMPONENTS 11 ;
- u_slice0 bow_slice + FIXED ( 6480 6480 ) N ;
- u_slice1 bow_slice + FIXED ( 6480 30240 ) N ;
- u_slice2 bow_slice + FIXED ( 6480 54000 ) N ;
- u_slice3 bow_slice + FIXED ( 6480 77760 ) N ;
- u_fifo0.u_ram.u_macro fakeregfile_128x64 + FIXED ( 30000 12000 ) N ;
- u_deskew_ctrl.u_pointer0.read_count[0] DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 16200 ) N ;
- u_deskew_ctrl.u_pointer1.read_count[0] DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 40230 ) N ;
- u_deskew_ctrl.u_pointer2.read_count[0] DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 64260 ) N ;
- u_deskew_ctrl.u_pointer3.read_count[0] DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 88020 ) N ;
- u_deskew_ctrl.deskew_error DFFHQNx1_ASAP7_75t_R + PLACED ( 24000 52110 ) N ;
- u_config.deskew_errors[0] DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 20250 ) N ;
END COMPONENTS

PINS 5 ;
- slc0_data[0] + NET slc0_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 16480 ) N ;
- slc1_data[0] + NET slc1_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 40240 ) N ;
- slc2_data[0] + NET slc2_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 64000 ) N ;
- slc3_data[0] + NET slc3_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 87760 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 39904 53120 ) N ;
END PINS

NETS 5 ;
- slc0_data[0] ( PIN slc0_data[0] ) ( u_slice0 sl_data[0] ) ;
- slc1_data[0] ( PIN slc1_data[0] ) ( u_slice1 sl_data[0] ) ;
- slc2_data[0] ( PIN slc2_data[0] ) ( u_slice2 sl_data[0] ) ;
- slc3_data[0] ( PIN slc3_data[0] ) ( u_slice3 sl_data[0] ) ;
- clk_core ( PIN clk_core ) ;
END NETS
END DESIGN
