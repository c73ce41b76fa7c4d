VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macros ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 3 ;
- deskew_low fakeregfile_64x64 + PLACED ( 10000 2000 ) N ;
- deskew_high fakeregfile_64x64 + PLACED ( 14000 10000 ) N ;
- fifo fakeregfile_128x64 + PLACED ( 35000 2000 ) N ;
END COMPONENTS
END DESIGN
