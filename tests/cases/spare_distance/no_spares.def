# Spare distance bad case: logic cells and no cell named spare_*, so there is no group to measure against
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 30000 ) ;
COMPONENTS 8 ;
    - keep_0_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 10000 10260 ) N ;
    - keep_0_inv INVx1_ASAP7_75t_L + PLACED ( 10324 10260 ) N ;
    - keep_0_tielo TIELOx1_ASAP7_75t_L + PLACED ( 10486 10260 ) N ;
    - keep_0_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 10000 9990 ) FS ;
    - near_inv INVx2_ASAP7_75t_L + PLACED ( 20000 10260 ) N ;
    - far_nand NAND2xp5_ASAP7_75t_L + PLACED ( 60500 10260 ) N ;
    - tie_far TIELOx1_ASAP7_75t_L + PLACED ( 75000 10260 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 78000 10260 ) N ;
END COMPONENTS
END DESIGN
