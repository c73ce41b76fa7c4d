VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pisgah_bow ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
- root BUFx2_ASAP7_75t_R + PLACED ( 18000 1080 ) N ;
- u_slice0 bow_slice + FIXED ( 10000 5000 ) N ;
END COMPONENTS

PINS 1 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 29988 1215 ) N ;
END PINS

NETS 2 ;
- clk_core ( PIN clk_core ) ( root A ) ;
- clock_partition ( root Y ) ( u_slice0 clk_core ) ;
END NETS
END DESIGN
