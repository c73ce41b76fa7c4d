VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bow_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 40000 ) ;

PINS 24 ;
- sl_data[0] + NET sl_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 2000 ) N ;
- sl_data[1] + NET sl_data[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 4000 ) N ;
- sl_data[2] + NET sl_data[2] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 6000 ) N ;
- sl_data[3] + NET sl_data[3] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 10000 ) N ;
- sl_data[4] + NET sl_data[4] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 8000 ) N ;
- sl_data[5] + NET sl_data[5] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 12000 ) N ;
- sl_data[6] + NET sl_data[6] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 14000 ) N ;
- sl_data[7] + NET sl_data[7] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 16000 ) N ;
- clk_slc + NET clk_slc + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 18000 ) N ;
- rst_slc_n + NET rst_slc_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 20000 ) N ;
- eb_data[0] + NET eb_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 2000 ) N ;
- eb_data[1] + NET eb_data[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 4000 ) N ;
- eb_data[2] + NET eb_data[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 6000 ) N ;
- eb_data[3] + NET eb_data[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 8000 ) N ;
- eb_valid + NET eb_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 10000 ) N ;
- eb_marker + NET eb_marker + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 12000 ) N ;
- cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 14000 ) N ;
- sts_lock + NET sts_lock + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 16000 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 18000 ) N ;
- rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 20000 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 22000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 24000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 26000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 19904 28000 ) N ;
END PINS
NETS 24 ;
- sl_data[0] ( PIN sl_data[0] ) ;
- sl_data[1] ( PIN sl_data[1] ) ;
- sl_data[2] ( PIN sl_data[2] ) ;
- sl_data[3] ( PIN sl_data[3] ) ;
- sl_data[4] ( PIN sl_data[4] ) ;
- sl_data[5] ( PIN sl_data[5] ) ;
- sl_data[6] ( PIN sl_data[6] ) ;
- sl_data[7] ( PIN sl_data[7] ) ;
- clk_slc ( PIN clk_slc ) ;
- rst_slc_n ( PIN rst_slc_n ) ;
- eb_data[0] ( PIN eb_data[0] ) ;
- eb_data[1] ( PIN eb_data[1] ) ;
- eb_data[2] ( PIN eb_data[2] ) ;
- eb_data[3] ( PIN eb_data[3] ) ;
- eb_valid ( PIN eb_valid ) ;
- eb_marker ( PIN eb_marker ) ;
- cfg_valid ( PIN cfg_valid ) ;
- sts_lock ( PIN sts_lock ) ;
- clk_core ( PIN clk_core ) ;
- rst_core_n ( PIN rst_core_n ) ;
- test_mode ( PIN test_mode ) ;
- scan_en ( PIN scan_en ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
