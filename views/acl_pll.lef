# PLL abstract

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO acl_pll
  CLASS BLOCK ;
  FOREIGN acl_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 50.000 ;

  PIN ref_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 14.976 49.712 15.000 50.000 ;
    END
  END ref_clk
  PIN div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 18.384 49.712 18.408 50.000 ;
    END
  END div[0]
  PIN div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 18.672 49.712 18.696 50.000 ;
    END
  END div[1]
  PIN div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 18.960 49.712 18.984 50.000 ;
    END
  END div[2]
  PIN div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 19.248 49.712 19.272 50.000 ;
    END
  END div[3]
  PIN div[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 19.536 49.712 19.560 50.000 ;
    END
  END div[4]
  PIN div[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 19.824 49.712 19.848 50.000 ;
    END
  END div[5]
  PIN div[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 20.112 49.712 20.136 50.000 ;
    END
  END div[6]
  PIN div[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 20.400 49.712 20.424 50.000 ;
    END
  END div[7]
  PIN div[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 20.688 49.712 20.712 50.000 ;
    END
  END div[8]
  PIN div[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 20.976 49.712 21.000 50.000 ;
    END
  END div[9]
  PIN div[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 21.264 49.712 21.288 50.000 ;
    END
  END div[10]
  PIN div[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 21.552 49.712 21.576 50.000 ;
    END
  END div[11]
  PIN clk_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
      RECT 39.712 24.960 40.000 24.992 ;
    END
  END clk_out
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 24.960 49.712 24.984 50.000 ;
    END
  END lock
  # Supplies lie on M8, so the top reaches them from its M9 straps and pads
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
      RECT 0.500 6.200 39.500 7.800 ;
      RECT 0.500 14.200 39.500 15.800 ;
      RECT 0.500 22.200 39.500 23.800 ;
      RECT 0.500 30.200 39.500 31.800 ;
      RECT 0.500 38.200 39.500 39.800 ;
      RECT 0.500 46.200 39.500 47.800 ;
    END
  END VDDA
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
      RECT 0.500 2.200 39.500 3.800 ;
      RECT 0.500 10.200 39.500 11.800 ;
      RECT 0.500 18.200 39.500 19.800 ;
      RECT 0.500 26.200 39.500 27.800 ;
      RECT 0.500 34.200 39.500 35.800 ;
      RECT 0.500 42.200 39.500 43.800 ;
    END
  END VSS
  # Keep the obstructions two tracks off each pin, or the router finds no access
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 50.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 50.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 50.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 40.000 50.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 40.000 49.616 ;
      RECT 0.000 49.616 14.880 50.000 ;
      RECT 15.096 49.616 18.288 50.000 ;
      RECT 18.504 49.616 18.576 50.000 ;
      RECT 18.792 49.616 18.864 50.000 ;
      RECT 19.080 49.616 19.152 50.000 ;
      RECT 19.368 49.616 19.440 50.000 ;
      RECT 19.656 49.616 19.728 50.000 ;
      RECT 19.944 49.616 20.016 50.000 ;
      RECT 20.232 49.616 20.304 50.000 ;
      RECT 20.520 49.616 20.592 50.000 ;
      RECT 20.808 49.616 20.880 50.000 ;
      RECT 21.096 49.616 21.168 50.000 ;
      RECT 21.384 49.616 21.456 50.000 ;
      RECT 21.672 49.616 24.864 50.000 ;
      RECT 25.080 49.616 40.000 50.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 39.616 50.000 ;
      RECT 39.616 0.000 40.000 24.832 ;
      RECT 39.616 25.120 40.000 50.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 40.000 50.000 ;
  END
END acl_pll

END LIBRARY
