// Two cells and a full adder's carry that drive nothing, and two scan flops that only feed the chain
module dead_gates (a, b, c, clk, scan_en, y, q, scan_in, scan_out);
 input a;
 input b;
 input c;
 input clk;
 input scan_en;
 output y;
 output [1:0] q;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire n_and;
 wire n_or;
 wire n_sum;
 wire n_buffered;
 wire n_flop;
 wire n_spare;
 wire n_chain;

 AND2x2_ASAP7_75t_R u_used (.A(a),
    .B(b),
    .Y(n_and));
 INVx1_ASAP7_75t_R u_port (.A(n_and),
    .Y(y));
 OR2x2_ASAP7_75t_R u_dead_or (.A(a),
    .B(c),
    .Y(n_or));
 FAx1_ASAP7_75t_R u_sum_only (.A(a),
    .B(b),
    .CI(c),
    .SN(n_sum));
 BUFx2_ASAP7_75t_R u_assigned (.A(n_sum),
    .Y(n_buffered));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk),
    .D(n_and),
    .QN(n_flop));
 BUFx2_ASAP7_75t_R u_dead_buf (.A(n_flop),
    .Y(n_spare));
 SDFHx1_ASAP7_75t_R u_chain_a (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(n_chain));
 SDFHx1_ASAP7_75t_R u_chain_b (.CLK(clk),
    .D(1'b1),
    .SE(scan_en),
    .SI(n_chain),
    .QN(scan_out[0]));
 assign q[0] = n_buffered;
 assign q[1] = n_flop;
endmodule
