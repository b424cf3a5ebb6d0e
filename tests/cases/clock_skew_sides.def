VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_skew_case ;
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
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 1116 0 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 540 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -200 -12 ) ( 0 12 ) + PLACED ( 20000 1356 ) N ;
END PINS
COMPONENTS 13 ;
    - root BUFx4_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 0 ) N ;
    - delay0 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - delay1 BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - delay2 BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - delay3 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - delay4 BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - delay5 BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - delay6 BUFx2_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - delay7 BUFx2_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - inv0 INVx1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
END COMPONENTS
NETS 15 ;
    - core_clk ( PIN core_clk ) ( root A ) + USE CLOCK ;
    - clk_root ( root Y ) ( flop0 CLK ) ( flop1 CLK ) ( delay0 A ) + USE CLOCK ;
    - clk_delay0 ( delay0 Y ) ( delay1 A ) + USE CLOCK ;
    - clk_delay1 ( delay1 Y ) ( delay2 A ) + USE CLOCK ;
    - clk_delay2 ( delay2 Y ) ( delay3 A ) + USE CLOCK ;
    - clk_delay3 ( delay3 Y ) ( delay4 A ) + USE CLOCK ;
    - clk_delay4 ( delay4 Y ) ( delay5 A ) + USE CLOCK ;
    - clk_delay5 ( delay5 Y ) ( delay6 A ) + USE CLOCK ;
    - clk_delay6 ( delay6 Y ) ( delay7 A ) + USE CLOCK ;
    - clk_late ( delay7 Y ) ( flop2 CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( flop2 D ) ;
    - stage0 ( flop2 QN ) ( flop1 D ) ;
    - stage1 ( flop1 QN ) ( inv0 A ) ;
    - stage2 ( inv0 Y ) ( flop0 D ) ;
    - data_out ( flop0 QN ) ( PIN data_out ) ;
END NETS
END DESIGN
