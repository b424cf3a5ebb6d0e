VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 370 BY 1 STEP 54 0 ;
TRACKS X 16 DO 312 STEP 64 LAYER M1 ;
TRACKS Y 16 DO 84 STEP 64 LAYER M1 ;
TRACKS X 16 DO 312 STEP 64 LAYER M2 ;
TRACKS Y 16 DO 84 STEP 64 LAYER M2 ;
TRACKS X 16 DO 312 STEP 64 LAYER M3 ;
TRACKS Y 16 DO 84 STEP 64 LAYER M3 ;
TRACKS X 16 DO 312 STEP 64 LAYER M4 ;
TRACKS Y 16 DO 84 STEP 64 LAYER M4 ;
TRACKS X 16 DO 312 STEP 64 LAYER M5 ;
TRACKS Y 16 DO 84 STEP 64 LAYER M5 ;
TRACKS X 16 DO 312 STEP 64 LAYER M6 ;
TRACKS Y 16 DO 84 STEP 64 LAYER M6 ;
TRACKS X 16 DO 312 STEP 64 LAYER M8 ;
TRACKS Y 16 DO 84 STEP 64 LAYER M8 ;
TRACKS X 16 DO 312 STEP 64 LAYER M9 ;
TRACKS Y 16 DO 84 STEP 64 LAYER M9 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 84 STEP 64 LAYER M7 ;
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 1116 0 ) N ;
END PINS
COMPONENTS 18 ;
    - clkbuf0 BUFx4_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - icg0 ICGx1_ASAP7_75t_R + PLACED ( 6480 270 ) FS ;
    - flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 270 ) FS ;
    - clkbuf1 BUFx4_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - sdf0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - inv0 INVx1_ASAP7_75t_R + PLACED ( 3564 2160 ) N ;
    - sdf1 SDFHx1_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - inv1 INVx1_ASAP7_75t_R + PLACED ( 8424 2160 ) N ;
    - inv2 INVx1_ASAP7_75t_R + PLACED ( 10044 2160 ) N ;
    - fa0 FAx1_ASAP7_75t_R + PLACED ( 2160 3240 ) N ;
    - aoi0 AOI22x1_ASAP7_75t_R + PLACED ( 2970 3240 ) N ;
    - aoi1 AOI211x1_ASAP7_75t_R + PLACED ( 8640 3240 ) N ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 9288 3240 ) N ;
    - aoi2 AOI21x1_ASAP7_75t_R + PLACED ( 12960 3240 ) N ;
    - inv3 INVx1_ASAP7_75t_R + PLACED ( 13392 3240 ) N ;
    - oai0 OAI31xp33_ASAP7_75t_R + PLACED ( 5400 4320 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 5778 4320 ) N ;
END COMPONENTS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( clkbuf0 A )
      + ROUTED M5 ( 1116 100 ) ( 1116 400 )
        NEW M4 ( 1116 400 ) VIA45
        NEW M3 ( 1116 400 ) VIA34
        NEW M2 ( 1116 400 ) VIA23
        NEW M1 ( 1116 400 ) VIA12
        NEW M1 ( 1116 400 ) ( 1116 350 ) + USE CLOCK ;
    - clk_trunk ( clkbuf0 Y ) ( icg0 CLK ) ( clkbuf1 A )
      + ROUTED M5 ( 1392 400 ) ( 1392 700 )
        NEW M6 ( 1392 700 ) ( 6816 700 )
        NEW M5 ( 6816 700 ) ( 6816 1200 ) + USE CLOCK ;
    - clk_leaf ( icg0 GCLK ) ( flop0 CLK ) ( flop1 CLK )
      + ROUTED M2 ( 7400 400 ) ( 11000 400 ) + USE CLOCK ;
    - sig_a ( inv0 Y ) ( aoi2 A1 )
      + ROUTED M7 ( 208 500 ) ( 208 3000 ) ;
    - sig_b ( inv1 Y ) ( inv2 A )
      + ROUTED M7 ( 336 500 ) ( 336 3000 )
        NEW M6 ( 336 3000 ) VIA67 ;
    - sig_c ( inv3 Y ) ( flop0 D )
      + ROUTED M6 ( 400 2000 ) ( 464 2000 ) VIA67 ;
    - sig_d ( sdf0 QN ) ( fa0 A )
      + ROUTED M3 ( 2500 2300 ) ( 2500 3300 ) ;
END NETS
END DESIGN
