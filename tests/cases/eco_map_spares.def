VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_map_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 16 ;
    - spare_01_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - spare_01_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 10324 10000 ) N ;
    - spare_01_inv0 INVx1_ASAP7_75t_L + PLACED ( 10648 10000 ) N ;
    - spare_01_inv1 INVx1_ASAP7_75t_L + PLACED ( 10864 10000 ) N ;
    - spare_01_tielo0 TIELOx1_ASAP7_75t_L + PLACED ( 11080 10000 ) N ;
    - spare_01_tiehi0 TIEHIx1_ASAP7_75t_L + PLACED ( 11296 10000 ) N ;
    - spare_02_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 60000 10000 ) N ;
    - spare_02_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 60324 10000 ) N ;
    - spare_02_inv0 INVx1_ASAP7_75t_L + PLACED ( 60648 10000 ) N ;
    - spare_02_tielo0 TIELOx1_ASAP7_75t_L + PLACED ( 60864 10000 ) N ;
    - spare_02_tiehi0 TIEHIx1_ASAP7_75t_L + PLACED ( 61080 10000 ) N ;
    - u_a INVx1_ASAP7_75t_L + PLACED ( 12000 12000 ) N ;
    - u_b INVx1_ASAP7_75t_L + PLACED ( 12000 8000 ) N ;
    - u_sink0 NAND2x1_ASAP7_75t_L + PLACED ( 14000 10000 ) N ;
    - u_sink1 NAND2x1_ASAP7_75t_L + PLACED ( 14000 14000 ) N ;
    - u_sink2 NAND2x1_ASAP7_75t_L + PLACED ( 13000 11000 ) N ;
END COMPONENTS
NETS 2 ;
    - n_a ( u_a Y ) ( u_sink0 A ) ( u_sink1 A )
      + USE SIGNAL ;
    - n_b ( u_b Y ) ( u_sink2 A ) ( u_sink0 B )
      + ROUTED M2 ( 12000 8000 ) ( * 10000 ) ;
END NETS
END DESIGN
