# Test case for scripts/check_views_lef_same.py (make views-lef-same-case): the head of
# views/slb.lef, cut off inside pin in_data[0]. A LEF that cannot be read must fail the check.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO slb
  FOREIGN slb 0 0 ;
  CLASS BLOCK ;
  SIZE 240.408 BY 171.72 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.096 0 120.12 0.4 ;
    END
  END clk_core
  PIN clk_ts
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.064 0 164.088 0.084 ;
    END
  END clk_ts
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
