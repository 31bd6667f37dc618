# spare_5_inv swapped to the next drive strength in place
s/^    - spare_5_inv INVx1_ASAP7_75t_L /    - spare_5_inv INVx2_ASAP7_75t_L /
