VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pisgah_bow ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 110000 ) ;

COMPONENTS 5 ;
- u_slice0 bow_slice + FIXED ( 10000 2000 ) N ;
- u_slice1 bow_slice + FIXED ( 10000 26320 ) N ;
- u_slice2 bow_slice + FIXED ( 10000 60000 ) N ;
- u_slice3 bow_slice + FIXED ( 10000 84320 ) N ;
- u_deskew0 fakeregfile_64x64 + FIXED ( 24320 2000 ) N ;
END COMPONENTS
END DESIGN
