# Block of the feedthrough bad case, 100 um square with two pins
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 100 ;
  PIN wb_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 50.0 0.0 50.024 0.084 ;
    END
  END wb_valid
  PIN wb_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 60.0 0.0 60.024 0.084 ;
    END
  END wb_ready
END case_block

END LIBRARY
