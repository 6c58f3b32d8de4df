# A register that is made as a plain flop, which has no scan pins
eco_net {eco_bad_d}
eco_net {eco_bad_q}
eco_cell {eco_bad_flop} DFFHQNx1_ASAP7_75t_R
eco_connect {eco_bad_flop} D {eco_bad_d}
eco_connect {eco_bad_flop} QN {eco_bad_q}
eco_flop {eco_bad_flop} clk
