# NEW FLOP ON THE WB GATE
# _00230_ and _00231_ are the QN nets of u_ctl.wb_data[3] and u_ctl.wb_data[4] in the release 1.0 database.
eco_net {eco_toy_d}
eco_cell {u_ctl.eco_toy_xnor} XNOR2xp5_ASAP7_75t_R
eco_connect {u_ctl.eco_toy_xnor} A {_00230_}
eco_connect {u_ctl.eco_toy_xnor} B {_00231_}
eco_connect {u_ctl.eco_toy_xnor} Y {eco_toy_d}

eco_net {u_ctl.eco_toy_q[0]}
eco_cell {u_ctl.eco_toy[0]$_DFF_P_} SDFHx1_ASAP7_75t_R
eco_connect {u_ctl.eco_toy[0]$_DFF_P_} D {eco_toy_d}
eco_connect {u_ctl.eco_toy[0]$_DFF_P_} QN {u_ctl.eco_toy_q[0]}
eco_flop {u_ctl.eco_toy[0]$_DFF_P_} u_ctl.u_wb_gate.u_icg

# The flop's only load is a gate whose output drives nothing.
eco_net {eco_toy_open}
eco_cell {u_ctl.eco_toy_nand} NAND2xp5_ASAP7_75t_R
eco_connect {u_ctl.eco_toy_nand} A {u_ctl.eco_toy_q[0]}
eco_connect {u_ctl.eco_toy_nand} B {_00231_}
eco_connect {u_ctl.eco_toy_nand} Y {eco_toy_open}

# EXISTING FLOP ON A NEW GATE
# _44716_ is the D net of u_ctl.wb_write_parity, which keeps driving the new gate.
eco_net {eco_toy_parity_d}
eco_cell {u_ctl.eco_toy_nor} NOR2xp33_ASAP7_75t_R
eco_connect {u_ctl.eco_toy_nor} A {_44716_}
eco_connect {u_ctl.eco_toy_nor} B {_00230_}
eco_connect {u_ctl.eco_toy_nor} Y {eco_toy_parity_d}
eco_disconnect {u_ctl.wb_write_parity$_DFF_P_} D
eco_connect {u_ctl.wb_write_parity$_DFF_P_} D {eco_toy_parity_d}
