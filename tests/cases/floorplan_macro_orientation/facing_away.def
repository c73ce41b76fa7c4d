VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pisgah_bow ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;

COMPONENTS 5 ;
- u_ram fakeregfile_64x64 + FIXED ( 20000 10000 ) N ;
- u_read0 BUFx2_ASAP7_75t_R + PLACED ( 40000 10260 ) N ;
- u_read1 BUFx2_ASAP7_75t_R + PLACED ( 40000 10800 ) N ;
- u_read2 BUFx2_ASAP7_75t_R + PLACED ( 40000 11340 ) N ;
- u_read3 BUFx2_ASAP7_75t_R + PLACED ( 40000 11880 ) N ;
END COMPONENTS

NETS 4 ;
- read0 ( u_ram rdata_out[0] ) ( u_read0 A ) ;
- read1 ( u_ram rdata_out[1] ) ( u_read1 A ) ;
- read2 ( u_ram rdata_out[2] ) ( u_read2 A ) ;
- read3 ( u_ram rdata_out[3] ) ( u_read3 A ) ;
END NETS
END DESIGN
