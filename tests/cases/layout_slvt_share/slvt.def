VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pisgah_bow ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 3240 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;

COMPONENTS 7 ;
- u_state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
- u_next NAND2xp5_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
- u_fast0 BUFx2_ASAP7_75t_SL + PLACED ( 1188 1350 ) FS ;
- u_fast1 INVx1_ASAP7_75t_SL + PLACED ( 1620 1350 ) FS ;
- u_fast2 INVx1_ASAP7_75t_SL + PLACED ( 2052 1350 ) FS ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
- FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 2484 1350 ) FS ;
END COMPONENTS
END DESIGN
