# spare_5_buf taken out, with the count of the section kept right
s/^COMPONENTS 210522 ;$/COMPONENTS 210521 ;/
/^    - spare_5_buf BUFx2_ASAP7_75t_L /d
