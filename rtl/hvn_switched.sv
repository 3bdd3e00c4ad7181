// Switched partition holding the upper lanes on their own supply.
module hvn_switched
  import hvn_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [SWITCHED_CHAINS-1:0]   scan_in,
  output logic [SWITCHED_CHAINS-1:0]   scan_out,

  // DECODER PORTS
  input  logic [SWITCHED_LANES-1:0]    in_valid,
  input  logic [SWITCHED_LANES*8-1:0]  in_data,
  input  logic [SWITCHED_LANES*6-1:0]  in_sid,
  input  logic [SWITCHED_LANES-1:0]    in_last,
  output logic [SWITCHED_LANES-1:0]    in_ready,
  input  logic [SWITCHED_LANES-1:0]    credit_ok,
  output logic [SWITCHED_LANES-1:0]    take,
  output logic [SWITCHED_LANES-1:0]    take_last,

  // TABLE WRITES
  input  logic [SWITCHED_LANES-1:0]    pause,
  output logic [SWITCHED_LANES-1:0]    drained,
  input  logic [SWITCHED_LANES-1:0]    wr_valid,
  input  logic [1:0]                   wr_kind,
  input  logic                         wr_engine,
  input  logic                         wr_bank,
  input  logic [7:0]                   wr_addr,
  input  logic [ROW_W-1:0]             wr_data,

  // CLASS MAP
  output logic [SWITCHED_LANES*8-1:0]  map_byte,
  input  logic [SWITCHED_LANES*5-1:0]  map_class,

  // OUTPUTS TO THE MERGER
  output logic [SWITCHED_LANES-1:0]    nrm_valid,
  output logic [SWITCHED_LANES*8-1:0]  nrm_data,
  output logic [SWITCHED_LANES*6-1:0]  nrm_sid,
  output logic [SWITCHED_LANES-1:0]    nrm_last,
  output logic [SWITCHED_LANES-1:0]    nrm_none,
  output logic [SWITCHED_LANES-1:0]    vrd_valid,
  output logic [SWITCHED_LANES*6-1:0]  vrd_sid,
  output logic [SWITCHED_LANES*2-1:0]  vrd_match,
  output logic [SWITCHED_LANES*3-1:0]  vrd_flags,
  output logic [SWITCHED_LANES*64-1:0] vrd_record,
  output logic [SWITCHED_LANES-1:0]    busy
);

  // Chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

  for (genvar index = 0; index < SWITCHED_LANES; index++) begin : g_lane
    logic lane_rst;
    logic cfg_valid;
    logic [7:0] cfg_data;
    logic cfg_last;

    always_ff @(posedge clk) begin
      lane_rst <= rst;
    end

    hvn_lane #(
      .LANE(SWITCHED_FIRST + index)
    ) u_lane (
      .clk(clk),
      .rst(lane_rst),
      .scan_en(scan_en),
      .in_valid(in_valid[index]),
      .in_data(in_data[index*8 +: 8]),
      .in_sid(in_sid[index*6 +: 6]),
      .in_last(in_last[index]),
      .in_cfg(1'b0),
      .in_ready(in_ready[index]),
      .credit_ok(credit_ok[index]),
      .take(take[index]),
      .take_last(take_last[index]),
      .cfg_valid(cfg_valid),
      .cfg_data(cfg_data),
      .cfg_last(cfg_last),
      .pause(pause[index]),
      .drained(drained[index]),
      .wr_valid(wr_valid[index]),
      .wr_kind(wr_kind),
      .wr_engine(wr_engine),
      .wr_bank(wr_bank),
      .wr_addr(wr_addr),
      .wr_data(wr_data),
      .map_byte(map_byte[index*8 +: 8]),
      .map_class(map_class[index*5 +: 5]),
      .nrm_valid(nrm_valid[index]),
      .nrm_data(nrm_data[index*8 +: 8]),
      .nrm_sid(nrm_sid[index*6 +: 6]),
      .nrm_last(nrm_last[index]),
      .nrm_none(nrm_none[index]),
      .vrd_valid(vrd_valid[index]),
      .vrd_sid(vrd_sid[index*6 +: 6]),
      .vrd_match(vrd_match[index*2 +: 2]),
      .vrd_flags(vrd_flags[index*3 +: 3]),
      .vrd_record(vrd_record[index*64 +: 64]),
      .busy(busy[index])
    );
  end

endmodule
