// A spare gate with its tie cell, and an ordinary gate that drives nothing
module spare_and_dead (a, b, y);
 input a;
 input b;
 output y;

 wire n_and;
 wire n_dead;
 wire n_tie;

 AND2x2_ASAP7_75t_R u_used (.A(a),
    .B(b),
    .Y(n_and));
 BUFx2_ASAP7_75t_R u_port (.A(n_and),
    .Y(y));
 NAND2x1_ASAP7_75t_R u_dead_nand (.A(a),
    .B(n_and),
    .Y(n_dead));
 TIELOx1_ASAP7_75t_R spare_g000_tielo (.L(n_tie));
 NOR2x1_ASAP7_75t_R spare_g000_nor2_0 (.A(n_tie),
    .B(n_tie));
endmodule
