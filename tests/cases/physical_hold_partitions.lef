VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO trf_quadrant
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN trf_quadrant 0 0 ;
  SIZE 40.000 BY 30.000 ;
  SYMMETRY X Y ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 10.000 40.000 10.400 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.000 20.000 40.000 20.400 ;
    END
  END VSS
  PIN mo_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 1.000 29.800 1.024 30.000 ;
    END
  END mo_data[0]
  PIN mo_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.000 29.800 2.024 30.000 ;
    END
  END mo_data[1]
  PIN wr_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.000 29.800 3.024 30.000 ;
    END
  END wr_data[0]
  PIN wr_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.000 29.800 4.024 30.000 ;
    END
  END wr_data[1]
END trf_quadrant

END LIBRARY
