// A cell that no LEF file defines
module unknown_cell (a, y);
 input a;
 output y;

 wire n_mystery;

 MYSTERYx1_ASAP7_75t_R u_mystery (.A(a),
    .Y(n_mystery));
 INVx1_ASAP7_75t_R u_port (.A(n_mystery),
    .Y(y));
endmodule
