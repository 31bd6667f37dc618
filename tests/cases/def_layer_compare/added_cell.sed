# A buffer placed in the row above spare_5_buf, with the count of the section kept right
s/^COMPONENTS 210522 ;$/COMPONENTS 210523 ;/
/^    - spare_5_buf BUFx2_ASAP7_75t_L /a\
    - eco_extra_buf BUFx2_ASAP7_75t_L + PLACED ( 117612 96390 ) FS ;
