VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO abstract_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN abstract_case 0 0 ;
  SIZE 20.480 BY 10.240 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 10.224 0.000 10.248 0.084 ;
    END
  END core_clk
  PIN fab_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 20.396 3.000 20.480 3.024 ;
    END
  END fab_a
  PIN fab_b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 20.410 8.000 20.480 8.032 ;
    END
  END fab_b
  PIN pcie_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.992 0.084 2.016 ;
    END
  END pcie_a
  PIN pcie_b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 6.000 0.070 6.032 ;
    END
  END pcie_b
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 10.304 0.000 10.336 0.070 ;
    END
  END scan_in
  PIN wlk_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.000 10.156 12.024 10.240 ;
    END
  END wlk_a
  PIN wlk_b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 12.160 10.170 12.192 10.240 ;
    END
  END wlk_b
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M9 ;
        RECT 3.920 0.000 4.080 10.240 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M9 ;
        RECT 8.920 0.000 9.080 10.240 ;
    END
  END VSS
  OBS
    LAYER M7 ;
      RECT 0.000 0.000 20.480 10.240 ;
    LAYER M8 ;
      RECT 0.000 0.000 20.480 10.240 ;
  END
END abstract_case

END LIBRARY
