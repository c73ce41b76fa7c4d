VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO bow_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.000 BY 20.000 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 9.808 9.988 10.000 10.012 ;
    END
  END clk_core
  PIN clk_slc
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.988 0.192 10.012 ;
    END
  END clk_slc
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 10.000 20.000 ;
  END
END bow_slice

END LIBRARY
