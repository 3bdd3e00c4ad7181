module clamp_case(clk, rst_n, pc_sw_iso, scan_mode, scan_in, data_out, busy_out, scan_out);
  input clk;
  input rst_n;
  input pc_sw_iso;
  input scan_mode;
  input scan_in;
  output [1:0] data_out;
  output busy_out;
  output [1:0] scan_out;
  wire [1:0] raw_data;
  wire raw_busy;
  wire raw_scan;
  wire chain_qn;
  wire iso_n;
  wire test_n;
  wire pass_d;
  wire pass_qn;
  wire pass;
  wire enable;
  wire enable_buffered;
  hvn_switched u_switched (
    .clk(clk),
    .data(raw_data),
    .busy(raw_busy),
    .scan_out(raw_scan)
  );
  INVx1_ASAP7_75t_R \u_power._01_  (
    .Y(iso_n),
    .A(pc_sw_iso)
  );
  AND2x2_ASAP7_75t_R \u_power._02_  (
    .Y(pass_d),
    .A(pc_sw_iso),
    .B(rst_n)
  );
  DFFHQNx1_ASAP7_75t_R \u_power.pass[0]$_DFF_P_  (
    .QN(pass_qn),
    .CLK(clk),
    .D(pass_d)
  );
  INVx1_ASAP7_75t_R \u_power._03_  (
    .Y(pass),
    .A(pass_qn)
  );
  INVx1_ASAP7_75t_R \u_power._04_  (
    .Y(test_n),
    .A(scan_mode)
  );
  AO22x1_ASAP7_75t_R \u_power._05_  (
    .Y(enable),
    .A1(scan_mode),
    .A2(iso_n),
    .B1(test_n),
    .B2(pass)
  );
  BUFx4_ASAP7_75t_R \u_clamp_data._01_  (
    .Y(enable_buffered),
    .A(enable)
  );
  AND2x2_ASAP7_75t_R \u_clamp_data.g_bit[0].u_and  (
    .Y(data_out[0]),
    .A(raw_data[0]),
    .B(enable_buffered)
  );
  AND2x2_ASAP7_75t_R \u_clamp_data.g_bit[1].u_and  (
    .Y(data_out[1]),
    .A(raw_data[1]),
    .B(enable_buffered)
  );
  AND2x2_ASAP7_75t_R \u_clamp_busy.g_bit[0].u_and  (
    .Y(busy_out),
    .A(raw_busy),
    .B(enable)
  );
  DFFHQNx1_ASAP7_75t_R \u_lane.chain_end$_DFF_P_  (
    .QN(chain_qn),
    .CLK(clk),
    .D(scan_in)
  );
  INVx1_ASAP7_75t_R \u_lane._01_  (
    .Y(scan_out[0]),
    .A(chain_qn)
  );
  AND2x2_ASAP7_75t_R \u_clamp_scan.g_bit[0].u_and  (
    .Y(scan_out[1]),
    .A(raw_scan),
    .B(enable)
  );
endmodule

module hvn_switched(clk, data, busy, scan_out);
  input clk;
  output [1:0] data;
  output busy;
  output [0:0] scan_out;
endmodule
