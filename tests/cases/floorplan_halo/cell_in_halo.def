VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pisgah_bow ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1071 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 58650 FS DO 1071 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
- u_ram fakeregfile_64x64 + FIXED ( 20000 20000 ) N ;
- u_stray BUFx2_ASAP7_75t_R + PLACED ( 29000 25000 ) N ;
END COMPONENTS

BLOCKAGES 1 ;
- PLACEMENT + COMPONENT u_ram RECT ( 17840 17840 ) ( 30520 50160 ) ;
END BLOCKAGES
END DESIGN
