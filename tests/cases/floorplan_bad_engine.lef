# Engine outline for the floorplan check's bad case, with one pin on its north edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO ldpc_engine
  CLASS BLOCK ;
  SIZE 72.144 BY 121.5 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 36.0 121.416 36.024 121.5 ;
    END
  END clk
END ldpc_engine
END LIBRARY
