VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO handoff_block
  FOREIGN handoff_block 0 0 ;
  CLASS BLOCK ;
  SIZE 10.368 BY 8.64 ;
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.176 4.032 10.368 4.056 ;
    END
  END data_in[0]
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
      LAYER M6 ;
        RECT  1.08 1.596 9.288 1.628 ;
        RECT  1.08 4.284 9.288 4.316 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 1.66 9.288 1.692 ;
        RECT  1.08 4.348 9.288 4.38 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT  0 0 10.368 8.64 ;
  END
END handoff_block

END LIBRARY
