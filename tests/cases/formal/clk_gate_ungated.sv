// Ungated stand-in for the clock-gate wrapper, for proofs whose cone holds no gated register.
module clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
