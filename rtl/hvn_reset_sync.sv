// Reset synchronizer: asserts with rst_n at once and releases two edges later.
module hvn_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,       // passes rst_n straight through
  output logic rst_n_sync
);

  logic first_qn;
  logic second_qn;

  // The first flop clears to 0 and then loads 1; the second sets to 1 and then
  // loads the first flop's QN, so the chain needs no inverter and its QN output
  // is the active-low reset.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_n),
    .SETN(1'b1),
    .QN(first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_qn),
    .RESETN(1'b1),
    .SETN(rst_n),
    .QN(second_qn)
  );

  hvn_test_select u_bypass (
    .test_mode(test_mode),
    .test_in(rst_n),
    .func_in(second_qn),
    .data_out(rst_n_sync)
  );

endmodule
