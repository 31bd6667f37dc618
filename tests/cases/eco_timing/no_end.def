VERSION 5.8 ;
DESIGN broken ;
COMPONENTS 1 ;
    - cut_short BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
