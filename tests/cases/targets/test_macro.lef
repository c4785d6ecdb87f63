VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO stag_test_macro
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 27.972 BY 23.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.000 0.024 1.048 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 27.972 23.000 ;
    LAYER M2 ;
      RECT 0 0 27.972 23.000 ;
    LAYER M3 ;
      RECT 0 0 27.972 23.000 ;
    LAYER M4 ;
      RECT 0 0 27.972 23.000 ;
  END
END stag_test_macro

END LIBRARY
