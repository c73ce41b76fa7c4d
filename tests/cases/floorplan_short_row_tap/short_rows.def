VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pisgah_bow ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;

ROW strip_0 asap7sc7p5t 1080 1080 N DO 60 BY 1 STEP 54 0 ;
ROW strip_1 asap7sc7p5t 1080 1350 FS DO 60 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
- TAP_0_WEST TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
- TAP_0_EAST TAPCELL_ASAP7_75t_R + FIXED ( 4212 1080 ) N ;
- TAP_1_WEST TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
END COMPONENTS
END DESIGN
