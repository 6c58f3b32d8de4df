module groups (clk, fire, data);
 input clk;
 input [1:0] fire;
 input data;
 wire error_hold;
 wire flag_0;
 wire flag_1;
 wire held;

 DFFHQNx1_ASAP7_75t_R \u_flags.flags[0]  (.QN(flag_0), .D(fire[0]), .CLK(clk));
 DFFHQNx1_ASAP7_75t_R \u_flags.flags[1]  (.QN(flag_1), .D(fire[1]), .CLK(clk));
 NAND2x1_ASAP7_75t_R hold_gate (.A(flag_0), .B(flag_1), .Y(error_hold));
 AND2x2_ASAP7_75t_R held_gate (.A(error_hold), .B(data), .Y(held));

 DFFHQNx1_ASAP7_75t_R \u_ub.c2_valid_q$_SDFF_PP0_  (.QN(), .D(held), .CLK(clk));
 DFFHQNx1_ASAP7_75t_R \u_ub.valid_q[0]$_SDFF_PP0_  (.QN(), .D(held), .CLK(clk));
 DFFHQNx1_ASAP7_75t_R \u_ub.valid_q[1]$_SDFF_PP0_  (.QN(), .D(data), .CLK(clk));
 ICGx1_ASAP7_75t_R \u_ub.g_entry[0].u_gate.u_icg  (.CLK(clk), .ENA(held), .SE(1'b0), .GCLK());
 ICGx1_ASAP7_75t_R \u_ub.g_entry[1].u_gate.u_icg  (.CLK(clk), .ENA(data), .SE(1'b0), .GCLK());
 DFFHQNx1_ASAP7_75t_R \u_ub.g_age_row[0].g_age_pair[1].first_older_q$_SDFFE_PP0P_  (.QN(), .D(held), .CLK(clk));
 ICGx1_ASAP7_75t_R \u_fpr.g_bank[0].g_register[0].u_low_gate.u_icg  (.CLK(clk), .ENA(held), .SE(1'b0), .GCLK());
 ICGx1_ASAP7_75t_R \u_fpr.g_bank[1].g_register[3].u_high_gate.u_icg  (.CLK(clk), .ENA(data), .SE(1'b0), .GCLK());
 DFFHQNx1_ASAP7_75t_R \u_ports.rf_valid  (.QN(), .D(held), .CLK(clk));
 DFFHQNx1_ASAP7_75t_R \u_ctl.m1_valid  (.QN(), .D(held), .CLK(clk));
 DFFHQNx1_ASAP7_75t_R \u_ctl.m2_valid  (.QN(), .D(held), .CLK(clk));
 DFFHQNx1_ASAP7_75t_R \u_ctl.ad_valid  (.QN(), .D(held), .CLK(clk));
 DFFHQNx1_ASAP7_75t_R \u_ctl.nr_valid  (.QN(), .D(held), .CLK(clk));
 DFFHQNx1_ASAP7_75t_R \u_ctl.ck_valid  (.QN(), .D(held), .CLK(clk));
 DFFHQNx1_ASAP7_75t_R \u_ctl.wb_valid  (.QN(), .D(held), .CLK(clk));
 DFFHQNx1_ASAP7_75t_R \u_ctl.result_valid  (.QN(), .D(held), .CLK(clk));
 ICGx1_ASAP7_75t_R \u_ctl.u_result_gate.u_icg  (.CLK(clk), .ENA(held), .SE(1'b0), .GCLK());
 DFFHQNx1_ASAP7_75t_R \u_cfg.check_mask[0]$_SDFFE_PP0P_  (.QN(), .D(held), .CLK(clk));
 DFFHQNx1_ASAP7_75t_R \u_ports.c1_valid  (.QN(), .D(held), .CLK(clk));
 DFFHQNx1_ASAP7_75t_R \u_ports.port_valid  (.QN(), .D(held), .CLK(clk));
 DFFHQNx1_ASAP7_75t_R \u_ports.write_valid  (.QN(), .D(held), .CLK(clk));
 DFFHQNx1_ASAP7_75t_R \u_ports.issue_ready  (.QN(), .D(held), .CLK(clk));
 DFFHQNx1_ASAP7_75t_R \u_ports.compl_ready  (.QN(), .D(held), .CLK(clk));
 DFFHQNx1_ASAP7_75t_R \u_ports.load_ready  (.QN(), .D(held), .CLK(clk));
 DFFHQNx1_ASAP7_75t_R \u_ports.vec_ready  (.QN(), .D(data), .CLK(clk));

 fakeram_32x46 \u_ckpt.u_ram_t0_s0.u_macro  (.clk(clk), .ce_in(held), .we_in(held));
 fakeram_32x46 \u_ckpt.u_ram_t0_s1.u_macro  (.clk(clk), .ce_in(held), .we_in(held));
 fakeram_32x46 \u_ckpt.u_ram_t0_s2.u_macro  (.clk(clk), .ce_in(held), .we_in(held));
 fakeram_32x46 \u_ckpt.u_ram_t0_s3.u_macro  (.clk(clk), .ce_in(held), .we_in(held));
 fakeram_32x46 \u_ckpt.u_ram_t1_s0.u_macro  (.clk(clk), .ce_in(held), .we_in(held));
 fakeram_32x46 \u_ckpt.u_ram_t1_s1.u_macro  (.clk(clk), .ce_in(held), .we_in(held));
 fakeram_32x46 \u_ckpt.u_ram_t1_s2.u_macro  (.clk(clk), .ce_in(held), .we_in(held));
 fakeram_32x46 \u_ckpt.u_ram_t1_s3.u_macro  (.clk(clk), .ce_in(held), .we_in(held));
endmodule
