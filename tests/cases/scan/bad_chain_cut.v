module hvn_switched(clk, rst, scan_en, scan_in, scan_out);
  input clk;
  input rst;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  SDFHx1_ASAP7_75t_R chain0_flop0 (
    .QN(chain0_flop0_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(scan_in[0])
  );
  SDFHx1_ASAP7_75t_R chain0_flop1 (
    .QN(chain0_flop1_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(chain0_flop0_qn)
  );
  SDFHx1_ASAP7_75t_R chain0_flop2 (
    .QN(chain0_flop2_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(chain0_flop1_qn)
  );
  BUFx2_ASAP7_75t_R chain0_out (
    .Y(scan_out[0]),
    .A(chain0_flop2_qn)
  );
  SDFHx1_ASAP7_75t_R chain1_flop0 (
    .QN(chain1_flop0_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(scan_in[1])
  );
  SDFHx1_ASAP7_75t_R chain1_flop1 (
    .QN(chain1_flop1_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(chain1_flop0_qn)
  );
  SDFHx1_ASAP7_75t_R chain1_flop2 (
    .QN(chain1_flop2_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(chain1_flop1_qn)
  );
  BUFx2_ASAP7_75t_R chain1_out (
    .Y(scan_out[1]),
    .A(chain1_flop2_qn)
  );
  SDFHx1_ASAP7_75t_R chain2_flop0 (
    .QN(chain2_flop0_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(scan_in[2])
  );
  SDFHx1_ASAP7_75t_R chain2_flop1 (
    .QN(chain2_flop1_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(chain2_flop0_qn)
  );
  SDFHx1_ASAP7_75t_R chain2_flop2 (
    .QN(chain2_flop2_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(chain2_flop1_qn)
  );
  BUFx2_ASAP7_75t_R chain2_out (
    .Y(scan_out[2]),
    .A(chain2_flop2_qn)
  );
  SDFHx1_ASAP7_75t_R chain3_flop0 (
    .QN(chain3_flop0_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(scan_in[3])
  );
  SDFHx1_ASAP7_75t_R chain3_flop1 (
    .QN(chain3_flop1_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(chain3_flop0_qn)
  );
  SDFHx1_ASAP7_75t_R chain3_flop2 (
    .QN(chain3_flop2_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(chain3_flop1_qn)
  );
  BUFx2_ASAP7_75t_R chain3_out (
    .Y(scan_out[3]),
    .A(chain3_flop2_qn)
  );
  SDFHx1_ASAP7_75t_R chain4_flop0 (
    .QN(chain4_flop0_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(scan_in[4])
  );
  SDFHx1_ASAP7_75t_R chain4_flop1 (
    .QN(chain4_flop1_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(chain4_flop0_qn)
  );
  SDFHx1_ASAP7_75t_R chain4_flop2 (
    .QN(chain4_flop2_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(chain4_flop1_qn)
  );
  BUFx2_ASAP7_75t_R chain4_out (
    .Y(scan_out[4]),
    .A(chain4_flop2_qn)
  );
  SDFHx1_ASAP7_75t_R chain5_flop0 (
    .QN(chain5_flop0_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(scan_in[5])
  );
  SDFHx1_ASAP7_75t_R chain5_flop1 (
    .QN(chain5_flop1_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(chain5_flop0_qn)
  );
  INVx1_ASAP7_75t_R chain5_inverter (
    .Y(chain5_inverted),
    .A(chain5_flop1_qn)
  );
  SDFHx1_ASAP7_75t_R chain5_flop2 (
    .QN(chain5_flop2_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(chain5_inverted)
  );
  BUFx2_ASAP7_75t_R chain5_out (
    .Y(scan_out[5]),
    .A(chain5_flop2_qn)
  );
  SDFHx1_ASAP7_75t_R chain6_flop0 (
    .QN(chain6_flop0_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(scan_in[6])
  );
  SDFHx1_ASAP7_75t_R chain6_flop1 (
    .QN(chain6_flop1_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(chain6_flop0_qn)
  );
  SDFHx1_ASAP7_75t_R chain6_flop2 (
    .QN(chain6_flop2_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(1'b0)
  );
  BUFx2_ASAP7_75t_R chain6_out (
    .Y(scan_out[6]),
    .A(chain6_flop2_qn)
  );
  SDFHx1_ASAP7_75t_R chain7_flop0 (
    .QN(chain7_flop0_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(scan_in[7])
  );
  SDFHx1_ASAP7_75t_R chain7_flop1 (
    .QN(chain7_flop1_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(chain7_flop0_qn)
  );
  SDFHx1_ASAP7_75t_R chain7_flop2 (
    .QN(chain7_flop2_qn),
    .CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(chain7_flop1_qn)
  );
  BUFx2_ASAP7_75t_R chain7_out (
    .Y(scan_out[7]),
    .A(chain7_flop2_qn)
  );
endmodule
