VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
# The obstruction reaches 0.1 um further down than the released abstract's.
MACRO tiny
  FOREIGN tiny 0 0 ;
  CLASS BLOCK ;
  SIZE 4.32 BY 2.16 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 0.5 0.192 0.524 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.128 0.5 4.32 0.524 ;
    END
  END y
  OBS
    LAYER M1 ;
      RECT 0 0.1 4.32 2.16 ;
  END
END tiny
END LIBRARY
