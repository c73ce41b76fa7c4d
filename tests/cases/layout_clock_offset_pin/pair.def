VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bow_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 3240 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- root BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- base_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
- early_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2484 1080 ) N ;
- delay1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- delay2 BUFx2_ASAP7_75t_R + PLACED ( 1404 1350 ) FS ;
- late_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1728 1350 ) FS ;
END COMPONENTS

PINS 1 ;
- clk_slc + NET clk_slc + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 1215 ) N ;
END PINS

NETS 4 ;
- clk_slc ( PIN clk_slc ) ( root A ) ;
- clock_root ( root Y ) ( base_reg CLK ) ( early_reg CLK ) ( delay1 A ) ;
- clock_delay1 ( delay1 Y ) ( delay2 A ) ;
- clock_late ( delay2 Y ) ( late_reg CLK ) ;
END NETS
END DESIGN
