module hvn_top(clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire [2:0] partition_in;
  wire [2:0] partition_out;
  SDFHx1_ASAP7_75t_R top_chain0_flop0 (.QN(top_chain0_flop0_qn), .CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_R top_chain0_flop1 (.QN(scan_out[0]), .CLK(clk), .D(1'b0), .SE(scan_en), .SI(top_chain0_flop0_qn));
  BUFx2_ASAP7_75t_R top_chain1_in (.Y(partition_in[0]), .A(scan_in[1]));
  SDFHx1_ASAP7_75t_R top_chain1_flop0 (.QN(scan_out[1]), .CLK(clk), .D(1'b0), .SE(scan_en), .SI(partition_out[0]));
  BUFx2_ASAP7_75t_R top_chain2_in (.Y(partition_in[1]), .A(scan_in[2]));
  BUFx2_ASAP7_75t_R top_chain2_out (.Y(scan_out[2]), .A(partition_out[1]));
  BUFx2_ASAP7_75t_R top_chain3_in (.Y(partition_in[2]), .A(scan_in[3]));
  BUFx2_ASAP7_75t_R top_chain3_out (.Y(scan_out[3]), .A(partition_out[2]));
  hvn_switched u_switched (.clk(clk), .rst(1'b0), .scan_en(scan_en), .scan_in(partition_in), .scan_out(partition_out));
endmodule
