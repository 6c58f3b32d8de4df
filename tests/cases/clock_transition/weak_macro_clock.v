// A macro clocked through a small buffer, a macro whose clock pin is tied off, and a register on the port
module weak_macro_clock (clk, d, q);
  input clk;
  input d;
  output q;
  wire macro_clk;
  wire tied;

  BUFx2_ASAP7_75t_R u_weak (.A(clk), .Y(macro_clk));
  fakeram_32x46 u_slow_ram (.clk(macro_clk), .ce_in(d), .we_in(d));
  TIELOx1_ASAP7_75t_R u_tie (.L(tied));
  fakeram_32x46 u_tied_ram (.clk(tied), .ce_in(d), .we_in(d));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .QN(q));
endmodule
