# abstract of the low-profile outline's maracas cut down to a pin or two of each interface, at the
# places of its floorplan, with pat1_valid moved west of the lists' mirror line at 208.872 um but
# east of the die's centre
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO maracas
  FOREIGN maracas 0 0 ;
  CLASS BLOCK ;
  SIZE 399.6 BY 79.92 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  394.516 2.151 394.804 77.769 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  397.216 2.151 397.504 77.769 ;
    END
  END VSS
  PIN pat0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.888 79.836 69.912 79.92 ;
    END
  END pat0_data[0]
  PIN pat0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.16 79.836 200.184 79.92 ;
    END
  END pat0_valid
  PIN pat1_data[255]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  286.512 79.836 286.536 79.92 ;
    END
  END pat1_data[255]
  PIN pat1_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204 79.836 204.024 79.92 ;
    END
  END pat1_valid
  PIN cand_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.584 0 211.608 0.084 ;
    END
  END cand_valid
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.272 0 238.296 0.084 ;
    END
  END res_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  225.12 0 225.144 0.084 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.68 0 127.704 0.084 ;
    END
  END rst_n
  PIN tpl_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.2 0.084 37.224 ;
    END
  END tpl_data[0]
  PIN tpl_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.936 0.084 33.96 ;
    END
  END tpl_valid
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  399.516 26.448 399.6 26.472 ;
    END
  END ring_in_valid
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  399.516 26.736 399.6 26.76 ;
    END
  END ring_out_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  399.516 32.976 399.6 33 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  399.516 3.216 399.6 3.24 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  399.516 4.224 399.6 4.248 ;
    END
  END scan_out[0]
  PIN scan_in[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  399.516 75.696 399.6 75.72 ;
    END
  END scan_in[23]
  OBS
    LAYER M1 ;
     RECT  0 0 399.6 79.92 ;
    LAYER M2 ;
     RECT  0 0 399.6 79.92 ;
    LAYER M3 ;
     RECT  0 0 399.6 79.92 ;
    LAYER M4 ;
     RECT  0 0 399.6 79.92 ;
    LAYER M5 ;
     RECT  0 0 399.6 79.92 ;
    LAYER M6 ;
     RECT  0 0 399.6 79.92 ;
    LAYER M7 ;
     RECT  0 0 399.6 79.92 ;
  END
END maracas
END LIBRARY
