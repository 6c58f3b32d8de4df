// Scan netlist for the shift check: eight chains of two flops, chain 7 ending in an inverter, and
// chain 2 clocked through a gate whose test enable is tied low, so it holds still in shift mode.
module floralarch_fpu (clk,
    rst_n,
    issue_valid,
    issue_ready,
    issue_data,
    issue_parity,
    compl_valid,
    compl_ready,
    compl_thread,
    compl_tag,
    compl_parity,
    result_valid,
    result_thread,
    result_tag,
    result_data,
    result_parity,
    result_flags,
    result_cc,
    result_ctl_parity,
    status_recovery,
    status_rollback,
    status_thread,
    checkstop,
    load_valid,
    load_ready,
    load_thread,
    load_reg,
    load_tag,
    load_data,
    load_ctl_parity,
    vec_valid,
    vec_ready,
    vec_thread,
    vec_reg,
    vec_tag,
    vec_data,
    vec_parity,
    vec_ctl_parity,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input issue_valid;
 output issue_ready;
 input [47:0] issue_data;
 input [5:0] issue_parity;
 input compl_valid;
 output compl_ready;
 input compl_thread;
 input [7:0] compl_tag;
 input [1:0] compl_parity;
 output result_valid;
 output result_thread;
 output [7:0] result_tag;
 output [63:0] result_data;
 output [7:0] result_parity;
 output [3:0] result_flags;
 output [1:0] result_cc;
 output [1:0] result_ctl_parity;
 output status_recovery;
 output status_rollback;
 output status_thread;
 output checkstop;
 input load_valid;
 output load_ready;
 input load_thread;
 input [3:0] load_reg;
 input [7:0] load_tag;
 input [71:0] load_data;
 input [1:0] load_ctl_parity;
 input vec_valid;
 output vec_ready;
 input vec_thread;
 input [4:0] vec_reg;
 input [7:0] vec_tag;
 input [127:0] vec_data;
 input [15:0] vec_parity;
 input [1:0] vec_ctl_parity;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire low;
 wire gated_clk;
 wire chain_0_0_qn;
 wire chain_0_1_qn;
 wire chain_1_0_qn;
 wire chain_1_1_qn;
 wire chain_2_0_qn;
 wire chain_2_1_qn;
 wire chain_3_0_qn;
 wire chain_3_1_qn;
 wire chain_4_0_qn;
 wire chain_4_1_qn;
 wire chain_5_0_qn;
 wire chain_5_1_qn;
 wire chain_6_0_qn;
 wire chain_6_1_qn;
 wire chain_7_0_qn;
 wire chain_7_1_qn;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk), .ENA(low), .SE(low), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R chain_0_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0_0_qn));
 SDFHx1_ASAP7_75t_R chain_0_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain_0_0_qn), .QN(chain_0_1_qn));
 BUFx2_ASAP7_75t_R scan_out_0 (.A(chain_0_1_qn), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain_1_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1_0_qn));
 SDFHx1_ASAP7_75t_R chain_1_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain_1_0_qn), .QN(chain_1_1_qn));
 BUFx2_ASAP7_75t_R scan_out_1 (.A(chain_1_1_qn), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R chain_2_0 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(chain_2_0_qn));
 SDFHx1_ASAP7_75t_R chain_2_1 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(chain_2_0_qn), .QN(chain_2_1_qn));
 BUFx2_ASAP7_75t_R scan_out_2 (.A(chain_2_1_qn), .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R chain_3_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(chain_3_0_qn));
 SDFHx1_ASAP7_75t_R chain_3_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain_3_0_qn), .QN(chain_3_1_qn));
 BUFx2_ASAP7_75t_R scan_out_3 (.A(chain_3_1_qn), .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_R chain_4_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(chain_4_0_qn));
 SDFHx1_ASAP7_75t_R chain_4_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain_4_0_qn), .QN(chain_4_1_qn));
 BUFx2_ASAP7_75t_R scan_out_4 (.A(chain_4_1_qn), .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_R chain_5_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(chain_5_0_qn));
 SDFHx1_ASAP7_75t_R chain_5_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain_5_0_qn), .QN(chain_5_1_qn));
 BUFx2_ASAP7_75t_R scan_out_5 (.A(chain_5_1_qn), .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_R chain_6_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(chain_6_0_qn));
 SDFHx1_ASAP7_75t_R chain_6_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain_6_0_qn), .QN(chain_6_1_qn));
 BUFx2_ASAP7_75t_R scan_out_6 (.A(chain_6_1_qn), .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_R chain_7_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(chain_7_0_qn));
 SDFHx1_ASAP7_75t_R chain_7_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain_7_0_qn), .QN(chain_7_1_qn));
 INVx1_ASAP7_75t_R scan_out_7 (.A(chain_7_1_qn), .Y(scan_out[7]));
endmodule
