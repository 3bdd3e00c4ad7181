// Test-mode select built from kit cells, so that scan_mode held at 0 blocks the test input in timing.
module hvn_test_select (
  input  logic test_mode,
  input  logic test_in,         // taken while test_mode is 1
  input  logic func_in,
  output logic data_out
);

  // Synthesis would build this select with a consensus term (test_in AND
  // func_in) that no value of test_mode blocks, so the cells are placed by hand.
  logic func_mode;

  INVx1_ASAP7_75t_R u_invert (
    .A(test_mode),
    .Y(func_mode)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1(test_mode),
    .A2(test_in),
    .B1(func_mode),
    .B2(func_in),
    .Y(data_out)
  );

endmodule
