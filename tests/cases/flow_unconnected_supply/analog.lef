VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO analog_bias
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4.32 BY 4.32 ;
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.096 0.024 0.120 ;
    END
  END VDDA
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.192 0.024 0.216 ;
    END
  END VSSA
END analog_bias

END LIBRARY
