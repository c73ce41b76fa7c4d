VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bow_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 3240 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;

COMPONENTS 12 ;
- root BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- early0_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
- early1_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2484 1080 ) N ;
- delay1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- delay2 BUFx2_ASAP7_75t_R + PLACED ( 1404 1350 ) FS ;
- delay3 BUFx2_ASAP7_75t_R + PLACED ( 1728 1350 ) FS ;
- delay4 BUFx2_ASAP7_75t_R + PLACED ( 2052 1350 ) FS ;
- delay5 BUFx2_ASAP7_75t_R + PLACED ( 2376 1350 ) FS ;
- delay6 BUFx2_ASAP7_75t_R + PLACED ( 2700 1350 ) FS ;
- delay7 BUFx2_ASAP7_75t_R + PLACED ( 3024 1350 ) FS ;
- delay8 BUFx2_ASAP7_75t_R + PLACED ( 3348 1350 ) FS ;
- late_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 3672 1350 ) FS ;
END COMPONENTS

PINS 1 ;
- clk_slc + NET clk_slc + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 1215 ) N ;
END PINS

NETS 10 ;
- clk_slc ( PIN clk_slc ) ( root A ) ;
- clock_root ( root Y ) ( early0_reg CLK ) ( early1_reg CLK ) ( delay1 A ) ;
- clock_delay1 ( delay1 Y ) ( delay2 A ) ;
- clock_delay2 ( delay2 Y ) ( delay3 A ) ;
- clock_delay3 ( delay3 Y ) ( delay4 A ) ;
- clock_delay4 ( delay4 Y ) ( delay5 A ) ;
- clock_delay5 ( delay5 Y ) ( delay6 A ) ;
- clock_delay6 ( delay6 Y ) ( delay7 A ) ;
- clock_delay7 ( delay7 Y ) ( delay8 A ) ;
- clock_late ( delay8 Y ) ( late_reg CLK ) ;
END NETS
END DESIGN
