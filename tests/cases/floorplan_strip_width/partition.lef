VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO bow_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.000 BY 20.000 ;
  PIN sl_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.988 0.192 10.012 ;
    END
  END sl_data[0]
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 10.000 20.000 ;
  END
END bow_slice

END LIBRARY
