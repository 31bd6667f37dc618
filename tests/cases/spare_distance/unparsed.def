# Spare distance bad case: a component without a location, so the DEF cannot be measured
VERSION 5.8 ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 30000 ) ;
COMPONENTS 3 ;
    - spare_0_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 10000 10260 ) N ;
    - spare_0_inv INVx1_ASAP7_75t_L + PLACED ( 10324 10260 ) N ;
    - lost_inv INVx2_ASAP7_75t_L ;
END COMPONENTS
END DESIGN
