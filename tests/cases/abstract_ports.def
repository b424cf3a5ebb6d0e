VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abstract_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20480 10240 ) ;
TRACKS X 16 DO 320 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 160 STEP 64 LAYER M7 ;
PINS 10 ;
    - pcie_a + NET pcie_a + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 2004 ) N ;
    - pcie_b + NET pcie_b + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( 0 -16 ) ( 70 16 ) + PLACED ( 0 6016 ) N ;
    - fab_a + NET fab_a + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -84 -12 ) ( 0 12 ) + PLACED ( 20480 3012 ) N ;
    - fab_b + NET fab_b + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -70 -16 ) ( 0 16 ) + PLACED ( 20480 8016 ) N ;
    - wlk_a + NET wlk_a + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -84 ) ( 12 0 ) + PLACED ( 12012 10240 ) N ;
    - wlk_b + NET wlk_b + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M7 ( -16 -70 ) ( 16 0 ) + PLACED ( 12176 10240 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 10236 0 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -16 0 ) ( 16 70 ) + PLACED ( 10320 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M9 ( -80 0 ) ( 80 10240 ) + FIXED ( 4000 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + LAYER M9 ( -80 0 ) ( 80 10240 ) + FIXED ( 9000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 8 ;
    - pcie_a ( PIN pcie_a ) ;
    - pcie_b ( PIN pcie_b ) ;
    - fab_a ( PIN fab_a ) ;
    - fab_b ( PIN fab_b ) ;
    - wlk_a ( PIN wlk_a ) ;
    - wlk_b ( PIN wlk_b ) ;
    - core_clk ( PIN core_clk ) ;
    - scan_in ( PIN scan_in ) ;
END NETS
END DESIGN
