// Header-value normalizer and scanner: four lanes, class map, merger and power control.
module hvn_top
  import hvn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // DECODER
  input  logic [7:0]  dec0_data,
  input  logic [5:0]  dec0_sid,
  input  logic        dec0_last,
  input  logic        dec0_valid,
  output logic        dec0_ready,
  input  logic        dec0_cfg,
  input  logic [7:0]  dec1_data,
  input  logic [5:0]  dec1_sid,
  input  logic        dec1_last,
  input  logic        dec1_valid,
  output logic        dec1_ready,
  input  logic [7:0]  dec2_data,
  input  logic [5:0]  dec2_sid,
  input  logic        dec2_last,
  input  logic        dec2_valid,
  output logic        dec2_ready,
  input  logic [7:0]  dec3_data,
  input  logic [5:0]  dec3_sid,
  input  logic        dec3_last,
  input  logic        dec3_valid,
  output logic        dec3_ready,

  // POLICY ENGINE
  output logic [7:0]  pe0_nrm_data,
  output logic [5:0]  pe0_nrm_sid,
  output logic        pe0_nrm_last,
  output logic        pe0_nrm_valid,
  input  logic        pe0_nrm_ready,
  output logic [7:0]  pe1_nrm_data,
  output logic [5:0]  pe1_nrm_sid,
  output logic        pe1_nrm_last,
  output logic        pe1_nrm_valid,
  input  logic        pe1_nrm_ready,
  output logic [7:0]  pe2_nrm_data,
  output logic [5:0]  pe2_nrm_sid,
  output logic        pe2_nrm_last,
  output logic        pe2_nrm_valid,
  input  logic        pe2_nrm_ready,
  output logic [7:0]  pe3_nrm_data,
  output logic [5:0]  pe3_nrm_sid,
  output logic        pe3_nrm_last,
  output logic        pe3_nrm_valid,
  input  logic        pe3_nrm_ready,
  output logic [63:0] pe_vrd_data,
  output logic [1:0]  pe_vrd_lane,
  output logic [5:0]  pe_vrd_sid,
  output logic [1:0]  pe_vrd_match,
  output logic [2:0]  pe_vrd_flags,
  output logic        pe_vrd_valid,
  input  logic        pe_vrd_ready,
  output logic        pe_cfg_done,
  output logic        pe_cfg_drop,

  // POWER CONTROLLER
  input  logic        pc_sw_iso,
  input  logic        pc_sw_rst_n,
  output logic        pc_sw_idle,

  // TEST
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int PORTS = 4;                    // decoder and normalized ports of the pinout
  localparam int PORT_WEST = 0;                // decoder ports of the always-on lanes
  localparam int PORT_SWITCHED = 1;            // decoder ports of the switched lanes
  localparam int PORT_EAST = 2;                // policy-engine and power-controller outputs
  localparam int PORT_GROUPS = 3;
  localparam int RESET_MERGER = SWITCHED_FIRST;
  localparam int RESET_DECODER = SWITCHED_FIRST + 1;
  localparam int RESET_POWER = SWITCHED_FIRST + 2;
  localparam int RESET_QUEUES = SWITCHED_FIRST + 3;   // one leaf for each merger queue
  localparam int RESET_COPIES = RESET_QUEUES + 2 * LANES;
  localparam int BLOCK_DECODER = 0;
  localparam int BLOCK_MERGER = 1;
  localparam int BLOCK_QUEUES = 2;                    // one copy for each queue of the switched lanes
  localparam int BLOCK_COPIES = BLOCK_QUEUES + 2 * SWITCHED_LANES;

  // PORT BUSES
  logic [PORTS-1:0]   dec_valid;
  logic [PORTS*8-1:0] dec_data;
  logic [PORTS*6-1:0] dec_sid;
  logic [PORTS-1:0]   dec_last;
  logic [PORTS-1:0]   dec_ready;
  logic [PORTS-1:0]   nrm_ready;
  logic [PORTS-1:0]   nrm_valid_out;
  logic [PORTS*8-1:0] nrm_data_out;
  logic [PORTS*6-1:0] nrm_sid_out;
  logic [PORTS-1:0]   nrm_last_out;

  assign dec_valid = {dec3_valid, dec2_valid, dec1_valid, dec0_valid};
  assign dec_data = {dec3_data, dec2_data, dec1_data, dec0_data};
  assign dec_sid = {dec3_sid, dec2_sid, dec1_sid, dec0_sid};
  assign dec_last = {dec3_last, dec2_last, dec1_last, dec0_last};
  assign {dec3_ready, dec2_ready, dec1_ready, dec0_ready} = dec_ready;
  assign nrm_ready = {pe3_nrm_ready, pe2_nrm_ready, pe1_nrm_ready, pe0_nrm_ready};
  assign {pe3_nrm_valid, pe2_nrm_valid, pe1_nrm_valid, pe0_nrm_valid} = nrm_valid_out;
  assign {pe3_nrm_data, pe2_nrm_data, pe1_nrm_data, pe0_nrm_data} = nrm_data_out;
  assign {pe3_nrm_sid, pe2_nrm_sid, pe1_nrm_sid, pe0_nrm_sid} = nrm_sid_out;
  assign {pe3_nrm_last, pe2_nrm_last, pe1_nrm_last, pe0_nrm_last} = nrm_last_out;

  // RESETS
  logic [PORT_GROUPS-1:0]  group_open;
  logic [RESET_COPIES-1:0] rst;
  logic                    rst_switched;
  logic [BLOCK_COPIES-1:0] switched_block;
  logic                    open;
  logic                    rst_n_sync;

  hvn_reset #(
    .COPIES(RESET_COPIES),
    .PORT_GROUPS(PORT_GROUPS),
    .SWITCHED_GROUP(PORT_SWITCHED),
    .BLOCK_COPIES(BLOCK_COPIES)
  ) u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .pc_sw_rst_n(pc_sw_rst_n),
    .scan_mode(scan_mode),
    .data_sync_n(rst_n_sync),
    .port_open(group_open),
    .rst(rst),
    .rst_switched(rst_switched),
    .switched_block(switched_block)
  );

  assign open = group_open[PORT_EAST];

  // LANE BUSES
  logic [LANES-1:0]    lane_valid;
  logic [LANES-1:0]    lane_ready;
  logic [LANES-1:0]    credit_ok;
  logic [LANES-1:0]    take;
  logic [LANES-1:0]    take_last;
  logic [LANES-1:0]    pause;
  logic [LANES-1:0]    drained;
  logic [LANES-1:0]    wr_valid;
  logic [1:0]          wr_kind;
  logic                wr_engine;
  logic                wr_bank;
  logic [7:0]          wr_addr;
  logic [ROW_W-1:0]    wr_data;
  logic [LANES*8-1:0]  map_byte;
  logic [LANES*5-1:0]  map_class;
  logic [LANES-1:0]    nrm_valid;
  logic [LANES*8-1:0]  nrm_data;
  logic [LANES*6-1:0]  nrm_sid;
  logic [LANES-1:0]    nrm_last;
  logic [LANES-1:0]    nrm_none;
  logic [LANES-1:0]    vrd_valid;
  logic [LANES*6-1:0]  vrd_sid;
  logic [LANES*2-1:0]  vrd_match;
  logic [LANES*3-1:0]  vrd_flags;
  logic [LANES*64-1:0] vrd_record;
  logic [LANES-1:0]    busy;
  logic                cfg_valid;
  logic [7:0]          cfg_data;
  logic                cfg_last;

  // DECODER PORT GATING
  // Ready and the valid seen by a lane are both gated, so the lane takes a
  // byte exactly when the port shows a transfer. A switched lane's own ready
  // register stays 1 behind the ready clamp, so its valid is gated by the
  // clamped ready at the pin.
  logic [PORTS-1:0] port_open;

  for (genvar lane = 0; lane < PORTS; lane++) begin : g_port
    if (lane < SWITCHED_FIRST) begin : g_on
      assign port_open[lane] = group_open[PORT_WEST];
    end else if (lane < LANES) begin : g_switched
      assign port_open[lane] = group_open[PORT_SWITCHED];
    end else begin : g_absent
      assign port_open[lane] = 1'b0;
    end

    if (lane < SWITCHED_FIRST) begin : g_present
      assign lane_valid[lane] = dec_valid[lane] & port_open[lane];
      assign dec_ready[lane] = lane_ready[lane] & port_open[lane];
    end else if (lane < LANES) begin : g_present_switched
      assign lane_valid[lane] = dec_valid[lane] & dec_ready[lane];
      assign dec_ready[lane] = lane_ready[lane] & port_open[lane];
    end else begin : g_tied
      assign dec_ready[lane] = 1'b0;
    end
  end

  // ALWAYS-ON LANES
  for (genvar lane = 0; lane < SWITCHED_FIRST; lane++) begin : g_lane
    logic lane_cfg_valid;
    logic [7:0] lane_cfg_data;
    logic lane_cfg_last;

    hvn_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .rst(rst[lane]),
      .scan_en(scan_en),
      .in_valid(lane_valid[lane]),
      .in_data(dec_data[lane*8 +: 8]),
      .in_sid(dec_sid[lane*6 +: 6]),
      .in_last(dec_last[lane]),
      .in_cfg(lane == 0 ? dec0_cfg : 1'b0),
      .in_ready(lane_ready[lane]),
      .credit_ok(credit_ok[lane]),
      .take(take[lane]),
      .take_last(take_last[lane]),
      .cfg_valid(lane_cfg_valid),
      .cfg_data(lane_cfg_data),
      .cfg_last(lane_cfg_last),
      .pause(pause[lane]),
      .drained(drained[lane]),
      .wr_valid(wr_valid[lane]),
      .wr_kind(wr_kind),
      .wr_engine(wr_engine),
      .wr_bank(wr_bank),
      .wr_addr(wr_addr),
      .wr_data(wr_data),
      .map_byte(map_byte[lane*8 +: 8]),
      .map_class(map_class[lane*5 +: 5]),
      .nrm_valid(nrm_valid[lane]),
      .nrm_data(nrm_data[lane*8 +: 8]),
      .nrm_sid(nrm_sid[lane*6 +: 6]),
      .nrm_last(nrm_last[lane]),
      .nrm_none(nrm_none[lane]),
      .vrd_valid(vrd_valid[lane]),
      .vrd_sid(vrd_sid[lane*6 +: 6]),
      .vrd_match(vrd_match[lane*2 +: 2]),
      .vrd_flags(vrd_flags[lane*3 +: 3]),
      .vrd_record(vrd_record[lane*64 +: 64]),
      .busy(busy[lane])
    );

    if (lane == 0) begin : g_cfg
      assign cfg_valid = lane_cfg_valid;
      assign cfg_data = lane_cfg_data;
      assign cfg_last = lane_cfg_last;
    end
  end

  // SWITCHED LANES
  localparam int SW = SWITCHED_LANES;
  localparam int FIRST = SWITCHED_FIRST;
  localparam int MERGER_W = SW * (1 + 1 + 1 + 8 + 6 + 1 + 1 + 1 + 6 + 2 + 3 + 64);
  localparam int CONTROL_W = SW * 2;

  // Each clamp enable has its own isolation register and serves at most
  // CLAMP_SLICE clamps, so that the register can stand beside them.
  localparam int CLAMP_SLICE = 32;
  localparam int MERGER_ENABLES = (MERGER_W + CLAMP_SLICE - 1) / CLAMP_SLICE;
  localparam int MAP_SLICE = 8;                // one enable for each lane's byte
  localparam int MAP_ENABLES = SW * 8 / MAP_SLICE;
  localparam int GROUP_READY = 0;
  localparam int GROUP_MAP = 1;
  localparam int GROUP_MERGER = GROUP_MAP + MAP_ENABLES;
  localparam int GROUP_CONTROL = GROUP_MERGER + MERGER_ENABLES;
  localparam int GROUP_SCAN = GROUP_CONTROL + 1;
  localparam int CLAMP_ENABLES = GROUP_SCAN + 1;

  logic [SW-1:0]          raw_ready;
  logic [SW*8-1:0]        raw_map_byte;
  logic [MERGER_W-1:0]    raw_merger;
  logic [CONTROL_W-1:0]   raw_control;
  logic [SWITCHED_CHAINS-1:0] raw_scan_out;
  logic [SW-1:0]          raw_take;
  logic [SW-1:0]          raw_take_last;
  logic [SW-1:0]          raw_nrm_valid;
  logic [SW*8-1:0]        raw_nrm_data;
  logic [SW*6-1:0]        raw_nrm_sid;
  logic [SW-1:0]          raw_nrm_last;
  logic [SW-1:0]          raw_nrm_none;
  logic [SW-1:0]          raw_vrd_valid;
  logic [SW*6-1:0]        raw_vrd_sid;
  logic [SW*2-1:0]        raw_vrd_match;
  logic [SW*3-1:0]        raw_vrd_flags;
  logic [SW*64-1:0]       raw_vrd_record;
  logic [SW-1:0]          raw_drained;
  logic [SW-1:0]          raw_busy;
  logic [CLAMP_ENABLES-1:0] clamp_enable;
  logic [SWITCHED_CHAINS-1:0] switched_scan_out;

  hvn_switched u_switched (
    .clk(clk),
    .rst(rst_switched),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CHAINS-1:SCAN_CHAINS-SWITCHED_CHAINS]),
    .scan_out(raw_scan_out),
    .in_valid(lane_valid[LANES-1:FIRST]),
    .in_data(dec_data[LANES*8-1:FIRST*8]),
    .in_sid(dec_sid[LANES*6-1:FIRST*6]),
    .in_last(dec_last[LANES-1:FIRST]),
    .in_ready(raw_ready),
    .credit_ok(credit_ok[LANES-1:FIRST]),
    .take(raw_take),
    .take_last(raw_take_last),
    .pause(pause[LANES-1:FIRST]),
    .drained(raw_drained),
    .wr_valid(wr_valid[LANES-1:FIRST]),
    .wr_kind(wr_kind),
    .wr_engine(wr_engine),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .map_byte(raw_map_byte),
    .map_class(map_class[LANES*5-1:FIRST*5]),
    .nrm_valid(raw_nrm_valid),
    .nrm_data(raw_nrm_data),
    .nrm_sid(raw_nrm_sid),
    .nrm_last(raw_nrm_last),
    .nrm_none(raw_nrm_none),
    .vrd_valid(raw_vrd_valid),
    .vrd_sid(raw_vrd_sid),
    .vrd_match(raw_vrd_match),
    .vrd_flags(raw_vrd_flags),
    .vrd_record(raw_vrd_record),
    .busy(raw_busy)
  );

  assign raw_merger = {raw_take, raw_take_last, raw_nrm_valid, raw_nrm_data, raw_nrm_sid, raw_nrm_last, raw_nrm_none,
                       raw_vrd_valid, raw_vrd_sid, raw_vrd_match, raw_vrd_flags, raw_vrd_record};
  assign raw_control = {raw_drained, raw_busy};

  // CLAMPS
  hvn_clamp #(
    .WIDTH(SW)
  ) u_clamp_ready (
    .data_in(raw_ready),
    .enable(clamp_enable[GROUP_READY]),
    .data_out(lane_ready[LANES-1:FIRST])
  );

  // The class lookup starts at these clamps, so each enable serves one
  // lane's byte and reaches its clamps ahead of the data.
  hvn_clamp #(
    .WIDTH(SW * 8),
    .SLICE(MAP_SLICE)
  ) u_clamp_map (
    .data_in(raw_map_byte),
    .enable(clamp_enable[GROUP_MAP +: MAP_ENABLES]),
    .data_out(map_byte[LANES*8-1:FIRST*8])
  );

  hvn_clamp #(
    .WIDTH(MERGER_W),
    .SLICE(CLAMP_SLICE)
  ) u_clamp_merger (
    .data_in(raw_merger),
    .enable(clamp_enable[GROUP_MERGER +: MERGER_ENABLES]),
    .data_out({take[LANES-1:FIRST], take_last[LANES-1:FIRST], nrm_valid[LANES-1:FIRST], nrm_data[LANES*8-1:FIRST*8],
               nrm_sid[LANES*6-1:FIRST*6], nrm_last[LANES-1:FIRST], nrm_none[LANES-1:FIRST], vrd_valid[LANES-1:FIRST],
               vrd_sid[LANES*6-1:FIRST*6], vrd_match[LANES*2-1:FIRST*2], vrd_flags[LANES*3-1:FIRST*3],
               vrd_record[LANES*64-1:FIRST*64]})
  );

  hvn_clamp #(
    .WIDTH(CONTROL_W)
  ) u_clamp_control (
    .data_in(raw_control),
    .enable(clamp_enable[GROUP_CONTROL]),
    .data_out({drained[LANES-1:FIRST], busy[LANES-1:FIRST]})
  );

  hvn_clamp #(
    .WIDTH(SWITCHED_CHAINS)
  ) u_clamp_scan (
    .data_in(raw_scan_out),
    .enable(clamp_enable[GROUP_SCAN]),
    .data_out(switched_scan_out)
  );

  // Always-on chains are stitched into the netlist after synthesis.
  assign scan_out = {switched_scan_out, (SCAN_CHAINS - SWITCHED_CHAINS)'(0)};

  // CLASS MAP
  logic       map_valid;
  logic [7:0] map_write_byte;
  logic [4:0] map_write_class;

  hvn_class_map #(
    .READERS(LANES)
  ) u_class_map (
    .clk(clk),
    .scan_en(scan_en),
    .wr_valid(map_valid),
    .wr_byte(map_write_byte),
    .wr_class(map_write_class),
    .rd_byte(map_byte),
    .rd_class(map_class)
  );

  // CONFIGURATION
  logic isolated;
  logic cfg_done;
  logic cfg_drop;
  logic switched_pending;

  hvn_cfg_decoder u_cfg_decoder (
    .clk(clk),
    .rst(rst[RESET_DECODER]),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_last(cfg_last),
    .drained(drained),
    .isolated(isolated),
    .switched_block(switched_block[BLOCK_DECODER]),
    .pause(pause),
    .wr_valid(wr_valid),
    .wr_kind(wr_kind),
    .wr_engine(wr_engine),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .map_valid(map_valid),
    .map_byte(map_write_byte),
    .map_class(map_write_class),
    .done(cfg_done),
    .drop(cfg_drop),
    .switched_pending(switched_pending)
  );

  // MERGER
  logic [LANES-1:0]   merger_nrm_valid;
  logic [LANES*8-1:0] merger_nrm_data;
  logic [LANES*6-1:0] merger_nrm_sid;
  logic [LANES-1:0]   merger_nrm_last;
  logic               vrd_valid_out;
  logic [1:0]         vrd_lane_out;
  logic [5:0]         vrd_sid_out;
  logic [1:0]         vrd_match_out;
  logic [2:0]         vrd_flags_out;
  logic [63:0]        vrd_data_out;
  logic               switched_empty;

  hvn_merger u_merger (
    .clk(clk),
    .rst(rst[RESET_MERGER]),
    .queue_rst(rst[RESET_QUEUES +: 2 * LANES]),
    .switched_block(switched_block[BLOCK_MERGER]),
    .queue_block(switched_block[BLOCK_QUEUES +: 2 * SWITCHED_LANES]),
    .scan_en(scan_en),
    .take(take),
    .take_last(take_last),
    .nrm_valid(nrm_valid),
    .nrm_data(nrm_data),
    .nrm_sid(nrm_sid),
    .nrm_last(nrm_last),
    .nrm_none(nrm_none),
    .vrd_valid(vrd_valid),
    .vrd_sid(vrd_sid),
    .vrd_match(vrd_match),
    .vrd_flags(vrd_flags),
    .vrd_record(vrd_record),
    .credit_ok(credit_ok),
    .port_nrm_valid(merger_nrm_valid),
    .port_nrm_data(merger_nrm_data),
    .port_nrm_sid(merger_nrm_sid),
    .port_nrm_last(merger_nrm_last),
    .port_nrm_ready(nrm_ready[LANES-1:0] & {LANES{open}}),
    .port_vrd_valid(vrd_valid_out),
    .port_vrd_lane(vrd_lane_out),
    .port_vrd_sid(vrd_sid_out),
    .port_vrd_match(vrd_match_out),
    .port_vrd_flags(vrd_flags_out),
    .port_vrd_data(vrd_data_out),
    .port_vrd_ready(pe_vrd_ready & open),
    .switched_empty(switched_empty)
  );

  // POWER CONTROL
  logic idle;

  hvn_power #(
    .GROUPS(CLAMP_ENABLES),
    .SWITCHED(SW)
  ) u_power (
    .clk(clk),
    .rst(rst[RESET_POWER]),
    .scan_mode(scan_mode),
    .pc_sw_iso(pc_sw_iso),
    .busy(busy[LANES-1:FIRST]),
    .take(take[LANES-1:FIRST]),
    .transfer(dec_valid[LANES-1:FIRST] & dec_ready[LANES-1:FIRST]),
    .merger_empty(switched_empty),
    .write_pending(switched_pending),
    .clamp_enable(clamp_enable),
    .isolated(isolated),
    .idle(idle)
  );

  // OUTPUT GATING
  // Valid outputs also wait for the reset-done flag; data only has to be 0
  // while rst_n is low.
  for (genvar lane = 0; lane < PORTS; lane++) begin : g_nrm_out
    if (lane < LANES) begin : g_present
      assign nrm_valid_out[lane] = merger_nrm_valid[lane] & open;
      assign nrm_data_out[lane*8 +: 8] = merger_nrm_data[lane*8 +: 8] & {8{rst_n_sync}};
      assign nrm_sid_out[lane*6 +: 6] = merger_nrm_sid[lane*6 +: 6] & {6{rst_n_sync}};
      assign nrm_last_out[lane] = merger_nrm_last[lane] & rst_n_sync;
    end else begin : g_tied
      assign nrm_valid_out[lane] = 1'b0;
      assign nrm_data_out[lane*8 +: 8] = 8'd0;
      assign nrm_sid_out[lane*6 +: 6] = 6'd0;
      assign nrm_last_out[lane] = 1'b0;
    end
  end

  assign pe_vrd_valid = vrd_valid_out & open;
  assign pe_vrd_lane = vrd_lane_out & {2{rst_n_sync}};
  assign pe_vrd_sid = vrd_sid_out & {6{rst_n_sync}};
  assign pe_vrd_match = vrd_match_out & {2{rst_n_sync}};
  assign pe_vrd_flags = vrd_flags_out & {3{rst_n_sync}};
  assign pe_vrd_data = vrd_data_out & {64{rst_n_sync}};
  assign pe_cfg_done = cfg_done & open;
  assign pe_cfg_drop = cfg_drop & open;
  assign pc_sw_idle = idle & open;

endmodule
