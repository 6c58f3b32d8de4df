# OUTPUT PORT ON A NEW GATE
# _00230_ and _00231_ are the QN nets of u_ctl.wb_data[3] and u_ctl.wb_data[4] in the release 1.0 database.
eco_net {eco_port_y}
eco_cell {eco_port_and} AND2x2_ASAP7_75t_R
eco_connect {eco_port_and} A {_00230_}
eco_connect {eco_port_and} B {_00231_}
eco_connect {eco_port_and} Y {eco_port_y}
eco_port_connect {result_thread} {eco_port_y}
