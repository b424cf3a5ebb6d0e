VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - fast0 INVx2_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - fast1 BUFx4_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - fast2 NAND2xp5_ASAP7_75t_SL + PLACED ( 540 270 ) FS ;
    - low0 INVx2_ASAP7_75t_L + PLACED ( 1620 270 ) FS ;
    - regular0 INVx2_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - decap0 DECAPx2_ASAP7_75t_R + PLACED ( 2700 810 ) FS ;
END COMPONENTS
END DESIGN
