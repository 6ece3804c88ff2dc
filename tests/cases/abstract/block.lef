VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
# a small block for the abstract check's self-test: one M5 pin on the north
# edge and an M5 blockage cut round it
MACRO tinyblock
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2.0 BY 4.0 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.988 3.744 1.012 4.0 ;
    END
  END a
  OBS
    LAYER M5 ;
     RECT 0 -0.023 2.0 3.744 ;
     RECT 0.000 3.744 0.964 4.023 ;
     RECT 1.036 3.744 2.0 4.023 ;
  END
END tinyblock
END LIBRARY
