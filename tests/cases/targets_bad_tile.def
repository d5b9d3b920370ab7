# A tile drawn 2:1 with three of its five cells SLVT, so the targets check must fail on aspect and Vt mix.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfo_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 60 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 540 540 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + FIXED ( 540 810 ) FS ;
    - lane_q_0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - lane_inv INVx1_ASAP7_75t_L + PLACED ( 2700 540 ) N ;
    - lane_nand NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 810 ) FS ;
    - lane_buf BUFx2_ASAP7_75t_SL + PLACED ( 2160 810 ) FS ;
    - lane_inv_fast INVx1_ASAP7_75t_SL + PLACED ( 3240 810 ) FS ;
END COMPONENTS
END DESIGN
