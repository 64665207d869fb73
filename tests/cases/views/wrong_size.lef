VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tfu
  FOREIGN tfu 0 0 ;
  CLASS BLOCK ;
  SIZE 203.094 BY 100.44 ;
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.16 103.48 2.184 103.68 ;
    END
  END req_valid
  PIN req_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  2.304 103.48 2.336 103.68 ;
    END
  END req_ready
  PIN req_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  2.432 103.48 2.464 103.68 ;
    END
  END req_data[0]
  PIN req_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.784 103.48 2.808 103.68 ;
    END
  END req_data[1]
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  2.816 103.48 2.848 103.68 ;
    END
  END res_data[0]
  PIN res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3 103.48 3.024 103.68 ;
    END
  END res_data[1]
  PIN axi_aclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60 0.2 60.024 ;
    END
  END axi_aclk
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58 0.2 58.024 ;
    END
  END core_clk
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56 0.2 56.024 ;
    END
  END scan_in[1]
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54 0.2 54.024 ;
    END
  END scan_in[0]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  198.76 2.151 200.36 101.529 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  187.96 2.151 189.56 101.529 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 203.094 103.68 ;
    LAYER M2 ;
     RECT  0 0 203.094 103.68 ;
    LAYER M3 ;
     RECT  0 0 203.094 103.68 ;
    LAYER M4 ;
     RECT  0 0 203.094 103.68 ;
    LAYER M5 ;
     RECT  0 0 203.094 103.68 ;
    LAYER M6 ;
     RECT  0 0 203.094 103.68 ;
    LAYER M7 ;
     RECT  0 0 203.094 103.68 ;
    LAYER M8 ;
     RECT  0 0 203.094 103.68 ;
    LAYER M9 ;
     RECT  0 0 203.094 103.68 ;
  END
END tfu
END LIBRARY
