# Bad input for the M6 band checks: a lane abstract as the stock writer
# makes it, with M6 obstructed over the whole block, bands included
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tofd_lane
  CLASS BLOCK ;
  FOREIGN tofd_lane 0 0 ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 40.000 ;
  SYMMETRY X Y ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M6 ;
        RECT 1.000 2.000 19.000 2.288 ;
    END
  END VDD
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.000 39.800 10.024 40.000 ;
    END
  END res_valid
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.000 40.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 20.000 40.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 20.000 40.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 20.000 40.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 20.000 39.700 ;
    LAYER M6 ;
      RECT 0.000 0.000 20.000 40.000 ;
  END
END tofd_lane

END LIBRARY
