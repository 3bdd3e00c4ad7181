module tiny_top (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire m0;
  wire m1;
  wire m2;
  wire m3;
  DFFHQNx1_ASAP7_75t_R t0 (.CLK(clk), .D(din), .QN(m0));
  tiny_block u_block (.clk(clk), .a(m0), .y(m1));
  BUFx2_ASAP7_75t_R b0 (.A(m1), .Y(m2));
  DFFHQNx1_ASAP7_75t_R t1 (.CLK(clk), .D(m2), .QN(m3));
  INVx1_ASAP7_75t_R i0 (.A(m3), .Y(dout));
endmodule
