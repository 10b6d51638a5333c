# Partition outline for the floorplan check test
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO acl_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN acl_port 0 0 ;
  SIZE 183.168 BY 217.080 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 182.928 108.528 183.168 108.552 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 182.928 108.720 183.168 108.744 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 182.928 108.912 183.168 108.936 ;
    END
  END scan_out[0]
  OBS
    LAYER M1 ;
      RECT 0 0 183.168 217.080 ;
  END
END acl_port

END LIBRARY
