# out_data[1] sits two M4 tracks above in_data[1], so the floorplan check must fail here.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfo_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3780 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 50 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 540 540 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + FIXED ( 540 810 ) FS ;
    - lane_q_0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - lane_q_1 SDFHx1_ASAP7_75t_L + PLACED ( 1080 810 ) FS ;
    - lane_inv INVx1_ASAP7_75t_L + PLACED ( 2700 540 ) N ;
END COMPONENTS
PINS 16 ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 780 ) N ;
    - in_data[1] + NET in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1260 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 3780 780 ) N ;
    - out_data[1] + NET out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 3780 1356 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 1452 2160 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 1548 2160 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 1644 2160 ) N ;
    - est_en + NET est_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 1740 2160 ) N ;
    - est_last + NET est_last + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 1836 2160 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 1932 2160 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 2028 2160 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 2124 2160 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 2220 2160 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 2316 2160 ) N ;
END PINS
NETS 7 ;
    - scan_in[0] ( PIN scan_in[0] ) ( lane_q_0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( lane_q_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( lane_q_0 QN ) ( lane_inv A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( lane_q_1 QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( lane_q_0 SE ) ( lane_q_1 SE ) + USE SIGNAL ;
    - in_data[0] ( PIN in_data[0] ) ( lane_q_0 D ) + USE SIGNAL ;
    - in_data[1] ( PIN in_data[1] ) ( lane_q_1 D ) + USE SIGNAL ;
END NETS
END DESIGN
