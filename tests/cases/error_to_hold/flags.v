module flags (clk, fire, data, valid_a, valid_b, valid_c);
 input clk;
 input [1:0] fire;
 input data;
 output valid_a;
 output valid_b;
 output valid_c;
 wire error_hold;
 wire flag_0;
 wire flag_1;
 wire next_a;
 wire next_b;
 wire next_c;

 DFFHQNx1_ASAP7_75t_R \u_flags.flags[0]  (.QN(flag_0), .D(fire[0]), .CLK(clk));
 DFFHQNx1_ASAP7_75t_R \u_flags.flags[1]  (.QN(flag_1), .D(fire[1]), .CLK(clk));
 NAND2x1_ASAP7_75t_R hold_gate (.A(flag_0), .B(flag_1), .Y(error_hold));
 AND2x2_ASAP7_75t_R gate_a (.A(error_hold), .B(data), .Y(next_a));
 AND2x2_ASAP7_75t_R gate_b (.A(error_hold), .B(data), .Y(next_b));
 AND2x2_ASAP7_75t_R gate_c (.A(error_hold), .B(data), .Y(next_c));
 DFFHQNx1_ASAP7_75t_R \u_pipe.valid_a  (.QN(valid_a), .D(next_a), .CLK(clk));
 DFFHQNx1_ASAP7_75t_R \u_pipe.valid_b  (.QN(valid_b), .D(next_b), .CLK(clk));
 DFFHQNx1_ASAP7_75t_R \u_pipe.valid_c  (.QN(valid_c), .D(next_c), .CLK(clk));
endmodule
