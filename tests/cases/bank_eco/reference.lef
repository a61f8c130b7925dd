VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO slc_test
  FOREIGN slc_test 0 0 ;
  CLASS BLOCK ;
  SIZE 20.52 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.832 0 8.856 0.2 ;
    END
  END clk
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  9.72 0 9.738 0.2 ;
    END
  END data_out
  OBS
      LAYER M1 ;
     RECT  0 0 20.52 10.8 ;
  END
END slc_test

END LIBRARY
