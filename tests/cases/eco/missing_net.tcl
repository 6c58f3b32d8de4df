# A gate whose input names a net that the database does not have
eco_net {eco_bad_y}
eco_cell {eco_bad_inv} INVx1_ASAP7_75t_R
eco_connect {eco_bad_inv} A {eco_missing}
eco_connect {eco_bad_inv} Y {eco_bad_y}
