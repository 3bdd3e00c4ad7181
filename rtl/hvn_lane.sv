// One lane: ingress, context, normalizer, two engines and verdict assembly.
module hvn_lane
  import hvn_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // decoder port
  input  logic                in_valid,
  input  logic [BYTE_W-1:0]   in_data,
  input  logic [SID_W-1:0]    in_sid,
  input  logic                in_last,
  input  logic                in_cfg,
  output logic                in_ready,
  input  logic                credit_ok,
  output logic                take,
  output logic                take_last,

  // configuration bytes
  output logic                cfg_valid,
  output logic [BYTE_W-1:0]   cfg_data,
  output logic                cfg_last,

  // pause and table writes
  input  logic                pause,
  output logic                drained,
  input  logic                wr_valid,
  input  logic [1:0]          wr_kind,
  input  logic                wr_engine,
  input  logic                wr_bank,
  input  logic [STATE_W-1:0]  wr_addr,
  input  logic [ROW_W-1:0]    wr_data,

  // class map
  output logic [BYTE_W-1:0]   map_byte,
  input  logic [CLASS_W-1:0]  map_class,

  // normalized bytes (E2)
  output logic                nrm_valid,
  output logic [BYTE_W-1:0]   nrm_data,
  output logic [SID_W-1:0]    nrm_sid,
  output logic                nrm_last,
  output logic                nrm_none,

  // verdicts (E5)
  output logic                vrd_valid,
  output logic [SID_W-1:0]    vrd_sid,
  output logic [ENGINES-1:0]  vrd_match,
  output logic [FLAGS_W-1:0]  vrd_flags,
  output logic [2*RECORD_W-1:0] vrd_record,

  output logic                busy
);

  localparam logic [1:0] WRITE_BANK = 2'd0;
  localparam logic [1:0] WRITE_ACCEPT = 2'd1;
  localparam logic [1:0] WRITE_RECORD = 2'd2;
  localparam logic [1:0] WRITE_CONTROL = 2'd3;

  // INGRESS (E0)

  logic              head_valid;
  logic [BYTE_W-1:0] head_data;
  logic [SID_W-1:0]  head_sid;
  logic              head_last;
  logic              head_move;
  logic              ingress_holding;

  hvn_ingress #(.LANE(LANE)) u_ingress (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_sid      (in_sid),
    .in_last     (in_last),
    .in_cfg      (in_cfg),
    .in_ready    (in_ready),
    .credit_ok   (credit_ok),
    .pause       (pause),
    .take        (take),
    .take_last   (take_last),
    .cfg_valid   (cfg_valid),
    .cfg_data    (cfg_data),
    .cfg_last    (cfg_last),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_sid    (head_sid),
    .head_last   (head_last),
    .head_move   (head_move),
    .holding_next(ingress_holding)
  );

  // CONTEXT (E1)

  logic                            e1_valid;
  logic [BYTE_W-1:0]               e1_data;
  logic [SID_W-1:0]                e1_sid;
  logic                            e1_last;
  logic [ESCAPE_W-1:0]             e1_escape;
  logic [ESCAPE_W-1:0]             live_escape;
  logic                            e2_valid;
  logic [ENGINES-1:0][STATE_W-1:0] engine_state;
  logic                            src_feedback;
  logic                            src_state;
  logic                            context_other;
  logic                            other_from_state;
  logic [ENGINES-1:0][STATE_W-1:0] context_other_state;
  logic                            context_holding;

  hvn_context u_context (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_sid        (head_sid),
    .head_last       (head_last),
    .head_move       (head_move),
    .e1_valid        (e1_valid),
    .e1_data         (e1_data),
    .e1_sid          (e1_sid),
    .e1_last         (e1_last),
    .e1_escape       (e1_escape),
    .live_escape     (live_escape),
    .e2_valid        (e2_valid),
    .engine_state    (engine_state),
    .src_feedback    (src_feedback),
    .src_state       (src_state),
    .src_other       (context_other),
    .other_from_state(other_from_state),
    .other_state     (context_other_state),
    .holding_next    (context_holding)
  );

  // NORMALIZER (E2)

  logic [FLAGS_W-1:0] value_flags;

  // LANE CONTROL
  // A write of kind 3 sets the tab rule from bit 0 of the address field while
  // the lane is drained. Reset gives the rule of releases 1.1 and 2.0.
  logic tab_plain;

  always_ff @(posedge clk) begin
    if (rst)
      tab_plain <= 1'b1;
    else if (wr_valid && wr_kind == WRITE_CONTROL)
      tab_plain <= wr_addr[0];
  end

  hvn_normalizer u_normalizer (
    .clk        (clk),
    .rst        (rst),
    .tab_plain  (tab_plain),
    .in_valid   (e1_valid),
    .in_data    (e1_data),
    .in_sid     (e1_sid),
    .in_last    (e1_last),
    .in_escape  (e1_escape),
    .live_escape(live_escape),
    .nrm_valid  (nrm_valid),
    .nrm_data   (nrm_data),
    .map_byte   (map_byte),
    .nrm_sid    (nrm_sid),
    .nrm_last   (nrm_last),
    .nrm_none   (nrm_none),
    .value_flags(value_flags)
  );

  assign e2_valid = nrm_valid | nrm_none;

  // TABLE WRITES

  logic                           write_clock;
  logic [STATE_W-1:0]             write_address;
  logic [ROW_W-1:0]               write_data;
  logic [ENGINES-1:0][1:0]        write_bank;
  logic [ENGINES-1:0]             write_accept;
  logic [ENGINES-1:0]             write_record;

  hvn_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (wr_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (rst) begin
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_address <= wr_addr;
      write_data <= wr_data;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_write
    always_ff @(posedge clk) begin
      if (rst) begin
        write_bank[e] <= '0;
        write_accept[e] <= 1'b0;
        write_record[e] <= 1'b0;
      end else begin
        write_bank[e][0] <= wr_valid & (wr_kind == WRITE_BANK) & (wr_engine == e) & ~wr_bank;
        write_bank[e][1] <= wr_valid & (wr_kind == WRITE_BANK) & (wr_engine == e) & wr_bank;
        write_accept[e] <= wr_valid & (wr_kind == WRITE_ACCEPT) & (wr_engine == e);
        write_record[e] <= wr_valid & (wr_kind == WRITE_RECORD) & (wr_engine == e);
      end
    end
  end

  // ENGINES (E3 TO E5)

  logic                     e3_valid;
  logic                     value_end;
  logic [ENGINES-1:0]       accept;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic               write_row;
    logic               src_other;
    logic [STATE_W-1:0] other_state;

    // The pipeline is drained while a write is made, so the write address
    // can take the other-state path into the bank address.
    assign write_row = wr_valid & (wr_kind == WRITE_BANK) & (wr_engine == e);
    assign src_other = context_other | write_row;
    assign other_state = write_row ? wr_addr : context_other_state[e];

    hvn_engine u_engine (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .src_feedback    (src_feedback),
      .src_state       (src_state),
      .src_other       (src_other),
      .other_from_state(other_from_state),
      .other_state     (other_state),
      .byte_valid      (e2_valid),
      .byte_step       (nrm_valid),
      .byte_class      (map_class),
      .value_end       (value_end),
      .write_bank      (write_bank[e]),
      .write_accept    (write_accept[e]),
      .write_record    (write_record[e]),
      .write_address   (write_address),
      .write_data      (write_data),
      .state           (engine_state[e]),
      .accept          (accept[e]),
      .record          (vrd_record[RECORD_W*e +: RECORD_W])
    );
  end

  // VERDICT

  hvn_verdict u_verdict (
    .clk       (clk),
    .rst       (rst),
    .byte_valid(e2_valid),
    .byte_last (nrm_last),
    .byte_sid  (nrm_sid),
    .byte_flags(value_flags),
    .accept    (accept),
    .e3_valid  (e3_valid),
    .value_end (value_end),
    .vrd_valid (vrd_valid),
    .vrd_sid   (vrd_sid),
    .vrd_match (vrd_match),
    .vrd_flags (vrd_flags)
  );

  // STATUS

  logic in_flight_next;

  // next-cycle occupancy of E0 to E4, so both flags are exact in their cycle
  assign in_flight_next = ingress_holding | head_move | e1_valid | e2_valid | e3_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      drained <= 1'b0;
      busy <= 1'b0;
    end else begin
      drained <= pause & ~in_flight_next;
      busy <= in_flight_next | context_holding | value_end | wr_valid;
    end
  end

endmodule
