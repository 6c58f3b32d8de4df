// Stand-in for the unit whose status_thread comes from a flop that no reset reaches.
module floralarch_fpu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         issue_valid,
  output logic         issue_ready,
  input  logic [47:0]  issue_data,
  input  logic [5:0]   issue_parity,
  input  logic         compl_valid,
  output logic         compl_ready,
  input  logic         compl_thread,
  input  logic [7:0]   compl_tag,
  input  logic [1:0]   compl_parity,
  output logic         result_valid,
  output logic         result_thread,
  output logic [7:0]   result_tag,
  output logic [63:0]  result_data,
  output logic [7:0]   result_parity,
  output logic [3:0]   result_flags,
  output logic [1:0]   result_cc,
  output logic [1:0]   result_ctl_parity,
  output logic         status_recovery,
  output logic         status_rollback,
  output logic         status_thread,
  output logic         checkstop,
  input  logic         load_valid,
  output logic         load_ready,
  input  logic         load_thread,
  input  logic [3:0]   load_reg,
  input  logic [7:0]   load_tag,
  input  logic [71:0]  load_data,
  input  logic [1:0]   load_ctl_parity,
  input  logic         vec_valid,
  output logic         vec_ready,
  input  logic         vec_thread,
  input  logic [4:0]   vec_reg,
  input  logic [7:0]   vec_tag,
  input  logic [127:0] vec_data,
  input  logic [15:0]  vec_parity,
  input  logic [1:0]   vec_ctl_parity,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic [7:0] issued;
  logic       west_at_vec;

  // READIES AND RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ready <= 1'b0;
      compl_ready <= 1'b0;
      issued <= '0;
      west_at_vec <= 1'b0;
    end else begin
      issue_ready <= 1'b1;
      compl_ready <= 1'b1;
      issued <= {issued[6:0], issue_valid & issue_ready};
      if (load_valid & ~vec_valid)
        west_at_vec <= 1'b0;
      else if (vec_valid & ~load_valid)
        west_at_vec <= 1'b1;
    end
  end

  assign load_ready = issue_ready & ~west_at_vec;
  assign vec_ready = issue_ready & west_at_vec;
  assign result_valid = issued[7];

  // The planted fault
  always_ff @(posedge clk) begin
    if (status_recovery)
      status_thread <= compl_thread;
  end

  assign status_recovery = 1'b0;
  assign status_rollback = 1'b0;
  assign checkstop = 1'b0;
  assign result_thread = 1'b0;
  assign result_tag = '0;
  assign result_data = '0;
  assign result_parity = '1;
  assign result_flags = '0;
  assign result_cc = '0;
  assign result_ctl_parity = '1;
  assign scan_out = '0;

endmodule
