# spare_5_inv one site to the right
s/^\(    - spare_5_inv INVx1_ASAP7_75t_L + PLACED ( \)117450 96120 )/\1117504 96120 )/
