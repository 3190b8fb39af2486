# abstract of maracas cut down to a pin or two of each interface, with tpl_valid moved to the
# north edge and an obstruction added on M8
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO maracas
  FOREIGN maracas 0 0 ;
  CLASS BLOCK ;
  SIZE 340.2 BY 97.2 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  335.116 2.151 335.404 95.049 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  337.816 2.151 338.104 95.049 ;
    END
  END VSS
  PIN pat0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.904 97.116 59.928 97.2 ;
    END
  END pat0_data[0]
  PIN pat0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.136 97.116 131.16 97.2 ;
    END
  END pat0_valid
  PIN pat1_data[255]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  237.312 97.116 237.336 97.2 ;
    END
  END pat1_data[255]
  PIN pat1_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.224 97.116 208.248 97.2 ;
    END
  END pat1_ready
  PIN cand_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.512 0 172.536 0.084 ;
    END
  END cand_valid
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.32 0 196.344 0.084 ;
    END
  END res_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.608 0 184.632 0.084 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.968 0 103.992 0.084 ;
    END
  END rst_n
  PIN tpl_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.648 0.084 51.672 ;
    END
  END tpl_data[0]
  PIN tpl_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.016 97.116 20.04 97.2 ;
    END
  END tpl_valid
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  340.116 48.288 340.2 48.312 ;
    END
  END ring_in_valid
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  340.116 48.576 340.2 48.6 ;
    END
  END ring_out_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  340.116 54.816 340.2 54.84 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  340.116 3.6 340.2 3.624 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  340.116 4.56 340.2 4.584 ;
    END
  END scan_out[0]
  PIN scan_in[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  340.116 92.592 340.2 92.616 ;
    END
  END scan_in[23]
  OBS
    LAYER M1 ;
     RECT  0 0 340.2 97.2 ;
    LAYER M2 ;
     RECT  0 0 340.2 97.2 ;
    LAYER M3 ;
     RECT  0 0 340.2 97.2 ;
    LAYER M4 ;
     RECT  0 0 340.2 97.2 ;
    LAYER M5 ;
     RECT  0 0 340.2 97.2 ;
    LAYER M6 ;
     RECT  0 0 340.2 97.2 ;
    LAYER M7 ;
     RECT  0 0 340.2 97.2 ;
    LAYER M8 ;
     RECT  0 0 340.2 97.2 ;
  END
END maracas
END LIBRARY
