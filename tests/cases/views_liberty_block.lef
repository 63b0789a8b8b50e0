VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO foggia_brg
  FOREIGN foggia_brg 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 28 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.004 0 5.028 0.3 ;
    END
  END core_clk
  PIN cxl0_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 20.004 0.3 20.028 ;
    END
  END cxl0_req_valid
  PIN mem0_req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 19.7 20 20 20.032 ;
    END
  END mem0_req_valid
  OBS
    LAYER M1 ;
      RECT 0 0 20 28 ;
    LAYER M2 ;
      RECT 0 0 20 28 ;
    LAYER M3 ;
      RECT 0 0 20 28 ;
    LAYER M4 ;
      RECT 0 0 20 28 ;
    LAYER M5 ;
      RECT 0 0 20 28 ;
    LAYER M6 ;
      RECT 0 0 20 28 ;
    LAYER M7 ;
      RECT 0 0 20 28 ;
  END
END foggia_brg
END LIBRARY
