VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO top_views_block
  FOREIGN top_views_block 0 0 ;
  CLASS BLOCK ;
  SIZE 10.368 BY 8.64 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.176 4.032 10.368 4.056 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.176 4.224 10.368 4.248 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  1.1 0.5 2.9 8.14 ;
    END
    PORT
      LAYER M9 ;
        RECT  7.1 0.5 8.9 8.14 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  4.1 0.5 5.9 8.14 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10.368 8.64 ;
    LAYER M2 ;
     RECT  0 0 10.368 8.64 ;
    LAYER M3 ;
     RECT  0 0 10.368 8.64 ;
    LAYER M4 ;
     RECT  0 0 10.368 8.64 ;
    LAYER M5 ;
     RECT  0 0 10.368 8.64 ;
    LAYER M6 ;
     RECT  0 0 10.368 8.64 ;
    LAYER M7 ;
     RECT  0 0 10.368 8.64 ;
    LAYER M8 ;
     RECT  0 0 10.368 8.64 ;
    LAYER M9 ;
     RECT  0 0 1.1 8.64 ;
     RECT  1.1 0 2.9 0.5 ;
     RECT  1.1 8.14 2.9 8.64 ;
     RECT  2.9 0 4.1 8.64 ;
     RECT  4.1 0 5.9 0.5 ;
     RECT  4.1 8.14 5.9 8.64 ;
     RECT  5.9 0 7.1 8.64 ;
     RECT  7.1 0 8.9 0.5 ;
     RECT  7.1 8.14 8.9 8.64 ;
     RECT  8.9 0 10.368 8.64 ;
  END
END top_views_block

END LIBRARY
