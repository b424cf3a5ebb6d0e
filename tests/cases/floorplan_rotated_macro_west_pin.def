VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN breccia_ibr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3663 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 97200 N DO 3663 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_reasm.u_bank0_lo.u_ram fakeram7_64x256 + FIXED ( 140000 10000 ) W ;
    - u_xlate.u_tag0.u_ram fakeram7_64x256 + FIXED ( 20000 40000 ) FN ;
END COMPONENTS
PINS 2 ;
    - pcie_hdr_valid + NET pcie_hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -40 -12 ) ( 40 12 )
        + PLACED ( 199960 90012 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + PLACED ( 100020 40 ) N ;
END PINS
BLOCKAGES 8 ;
    - PLACEMENT RECT ( 70000 40000 ) ( 90000 60000 ) ;
    - LAYER M1 RECT ( 70000 40000 ) ( 90000 60000 ) ;
    - LAYER M2 RECT ( 70000 40000 ) ( 90000 60000 ) ;
    - LAYER M3 RECT ( 70000 40000 ) ( 90000 60000 ) ;
    - LAYER M4 RECT ( 70000 40000 ) ( 90000 60000 ) ;
    - LAYER M5 RECT ( 70000 40000 ) ( 90000 60000 ) ;
    - LAYER M6 RECT ( 70000 40000 ) ( 90000 60000 ) ;
    - LAYER M7 RECT ( 70000 40000 ) ( 90000 60000 ) ;
END BLOCKAGES
NETS 2 ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
    - pcie_hdr_valid ( PIN pcie_hdr_valid ) + USE SIGNAL ;
END NETS
END DESIGN
