# ============================================================================
# truncated.lef : abstract LEF cut off inside its second pin
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ink_renderer
  FOREIGN ink_renderer 0 0 ;
  CLASS BLOCK ;
  SIZE 2952 BY 1968 ;
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1187.87 1967 1188.13 1968 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1192.67 1967
