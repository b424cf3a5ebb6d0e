VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN exceptions_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 200 BY 1 STEP 54 0 ;
PINS 6 ;
    - clk_a + NET clk_a + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 1080 0 ) N ;
    - clk_b + NET clk_b + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 5400 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 8640 0 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 540 ) N ;
    - in_c + NET in_c + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 2160 ) N ;
    - out_b + NET out_b + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -200 -12 ) ( 0 12 ) + PLACED ( 10800 1356 ) N ;
END PINS
COMPONENTS 3 ;
    - A DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - B SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - C DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
END COMPONENTS
NETS 8 ;
    - clk_a ( PIN clk_a ) ( A CLK ) ( B CLK ) + USE CLOCK ;
    - clk_b ( PIN clk_b ) ( C CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( B SE ) ;
    - in_a ( PIN in_a ) ( A D ) ;
    - in_c ( PIN in_c ) ( C D ) ;
    - a_q ( A QN ) ( B SI ) ;
    - c_q ( C QN ) ( B D ) ;
    - out_b ( B QN ) ( PIN out_b ) ;
END NETS
END DESIGN
