module tiny_block (clk, a, y);
  input clk;
  input a;
  output y;
  wire n0;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(a), .QN(n0));
  INVx1_ASAP7_75t_R i0 (.A(n0), .Y(n1));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_R i1 (.A(n2), .Y(y));
endmodule
