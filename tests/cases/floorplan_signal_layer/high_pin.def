VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bow_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 40000 ) ;

PINS 4 ;
- sl_data[0] + NET sl_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 2000 ) N ;
- eb_data[0] + NET eb_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M7 ( -16 -96 ) ( 16 96 ) + PLACED ( 10016 39904 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M6 ( -8920 -144 ) ( 8920 144 ) + PLACED ( 10000 5000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER M6 ( -8920 -144 ) ( 8920 144 ) + PLACED ( 10000 7700 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( PIN VDD ) + USE POWER ;
- VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS

NETS 2 ;
- sl_data[0] ( PIN sl_data[0] ) ;
- eb_data[0] ( PIN eb_data[0] ) ;
END NETS
END DESIGN
