VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bow_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 2700 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 80 BY 1 STEP 54 0 ;

COMPONENTS 7 ;
- u_state0_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_state1_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- u_state2_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- u_state3_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- u_state4_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
- u_state5_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
- FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
END COMPONENTS
END DESIGN
