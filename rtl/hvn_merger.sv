// Output queues, credits and oldest-first verdict order of all lanes.
module hvn_merger
  import hvn_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic [2*LANES-1:0]  queue_rst,       // normalized queues, then verdict queues
  input  logic                switched_block,  // lanes SWITCHED_FIRST and up are being reset
  input  logic [2*SWITCHED_LANES-1:0] queue_block,  // copies of switched_block, laid out as queue_rst
  input  logic                scan_en,

  // LANES
  input  logic [LANES-1:0]    take,
  input  logic [LANES-1:0]    take_last,
  input  logic [LANES-1:0]    nrm_valid,
  input  logic [LANES*8-1:0]  nrm_data,
  input  logic [LANES*6-1:0]  nrm_sid,
  input  logic [LANES-1:0]    nrm_last,
  input  logic [LANES-1:0]    nrm_none,
  input  logic [LANES-1:0]    vrd_valid,
  input  logic [LANES*6-1:0]  vrd_sid,
  input  logic [LANES*2-1:0]  vrd_match,
  input  logic [LANES*3-1:0]  vrd_flags,
  input  logic [LANES*64-1:0] vrd_record,
  output logic [LANES-1:0]    credit_ok,

  // NORMALIZED PORTS
  output logic [LANES-1:0]    port_nrm_valid,
  output logic [LANES*8-1:0]  port_nrm_data,
  output logic [LANES*6-1:0]  port_nrm_sid,
  output logic [LANES-1:0]    port_nrm_last,
  input  logic [LANES-1:0]    port_nrm_ready,

  // VERDICT PORT
  output logic                port_vrd_valid,
  output logic [1:0]          port_vrd_lane,
  output logic [5:0]          port_vrd_sid,
  output logic [1:0]          port_vrd_match,
  output logic [2:0]          port_vrd_flags,
  output logic [63:0]         port_vrd_data,
  input  logic                port_vrd_ready,

  output logic                switched_empty   // no data of the switched lanes held here
);

  localparam int VERDICT_W = 64 + FLAGS_W + 2 + SID_W;
  localparam int ORDER_W = 5;                  // counts one lane's verdicts modulo 32
  localparam int STAMP_W = (LANES - 1) * ORDER_W;
  localparam int VRD_COUNT_W = $clog2(VRD_DEPTH + 1);
  localparam int USED_W = 5;

  // Credit reserve. credit_ok is computed in cycle t from the counts after
  // edge t and reaches the lane's ready register at edge t + 1, so the bytes
  // taken at edges t, t + 1 and t + 2 are not yet counted. Three places stay
  // free for them. At full rate with ready held high a normalized byte is
  // counted for three cycles (take to port transfer), and a verdict inside the
  // latency contract for at most eight (take of the last byte to the edge that
  // moves it to the port register), so 3 + 3 and 8 + 3 stay below 16 and
  // credit_ok never falls there. A word that has moved on to a skid register
  // is no longer counted, and it holds none of the 16 places.
  localparam int RESERVE = 3;

  // Each queue takes its own reset leaf and its own copy of switched_block,
  // so that neither fans out across the merger.
  logic [LANES-1:0] lane_block;
  logic [LANES-1:0] lane_rst;
  logic [LANES-1:0] nrm_flush;
  logic [LANES-1:0] vrd_queue_rst;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_block
    assign lane_block[lane] = (lane >= SWITCHED_FIRST) & switched_block;
    assign lane_rst[lane] = rst | lane_block[lane];

    if (lane >= SWITCHED_FIRST) begin : g_switched
      assign nrm_flush[lane] = queue_block[lane - SWITCHED_FIRST];
      assign vrd_queue_rst[lane] = queue_rst[LANES + lane] | queue_block[SWITCHED_LANES + lane - SWITCHED_FIRST];
    end else begin : g_on
      assign nrm_flush[lane] = 1'b0;
      assign vrd_queue_rst[lane] = queue_rst[LANES + lane];
    end
  end

  // FIRST CYCLE OF A SWITCHED RESET
  // The synchronizer output falls at the second edge after pc_sw_rst_n, so
  // the flush acts one edge later. Only what stood offered at the pins before
  // that edge is kept. A head of lanes 2 and 3 that was loaded at the second
  // edge, or that sat hidden behind a full skid register in the last cycle,
  // is dropped in this cycle without being offered.
  logic block_seen;
  logic block_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_seen <= 1'b1;
    end else begin
      block_seen <= switched_block;
    end
  end

  assign block_start = switched_block & ~block_seen;

  // NORMALIZED QUEUES
  logic [LANES-1:0] nrm_pop;
  logic [LANES-1:0] nrm_offer;                 // head offered to the skid register
  logic [LANES-1:0] nrm_skid_ready;
  logic [LANES-1:0] nrm_skid_held;
  logic [USED_W-1:0] nrm_used [LANES];
  logic [USED_W-1:0] nrm_used_next [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_nrm
    logic kept;
    logic [$clog2(NRM_DEPTH + 1)-1:0] count;
    logic [USED_W-1:0] used;
    logic head_valid;
    logic drop_head;
    logic queue_pop;

    logic [SID_W+BYTE_W:0] head_word;

    if (lane >= SWITCHED_FIRST) begin : g_switched
      logic head_was_free;                     // a valid head was loaded at the last edge
      logic skid_was_held;

      always_ff @(posedge clk) begin
        if (rst) begin
          head_was_free <= 1'b1;
          skid_was_held <= 1'b0;
        end else begin
          head_was_free <= ~head_valid | queue_pop;
          skid_was_held <= nrm_skid_held[lane];
        end
      end

      assign drop_head = block_start & (head_was_free | skid_was_held);
    end else begin : g_on
      assign drop_head = 1'b0;
    end

    assign nrm_offer[lane] = head_valid & ~drop_head;
    assign nrm_pop[lane] = nrm_offer[lane] & nrm_skid_ready[lane];
    assign queue_pop = nrm_pop[lane] | drop_head;

    hvn_queue #(
      .WIDTH(1 + SID_W + BYTE_W),
      .DEPTH(NRM_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst(queue_rst[lane]),
      .flush(nrm_flush[lane]),
      .scan_en(scan_en),
      .push(nrm_valid[lane]),
      .push_data({nrm_last[lane], nrm_sid[lane*6 +: 6], nrm_data[lane*8 +: 8]}),
      .pop(queue_pop),
      .head_valid(head_valid),
      .head_data(head_word),
      .count(count)
    );

    hvn_skid #(
      .WIDTH(1 + SID_W + BYTE_W)
    ) u_skid (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .in_valid(nrm_offer[lane]),
      .in_data(head_word),
      .in_ready(nrm_skid_ready[lane]),
      .out_valid(port_nrm_valid[lane]),
      .out_data({port_nrm_last[lane], port_nrm_sid[lane*6 +: 6], port_nrm_data[lane*8 +: 8]}),
      .out_ready(port_nrm_ready[lane]),
      .held(nrm_skid_held[lane])
    );

    // A flush keeps an offered byte, so its place stays counted. A byte in
    // the skid register is outside the queue's places.
    assign kept = nrm_offer[lane] & ~nrm_pop[lane];

    always_comb begin
      if (lane_block[lane]) begin
        nrm_used_next[lane] = USED_W'(kept);
      end else begin
        nrm_used_next[lane] = nrm_used[lane] + USED_W'(take[lane]) - USED_W'(nrm_none[lane]) - USED_W'(nrm_pop[lane]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        nrm_used[lane] <= '0;
      end else begin
        nrm_used[lane] <= nrm_used_next[lane];
      end
    end

    assign used = nrm_used[lane];
  end

  // VERDICT INPUT
  logic [LANES-1:0]     incoming;
  logic [VERDICT_W-1:0] verdict_in [LANES];
  logic [ORDER_W-1:0]   formed [LANES];
  logic [ORDER_W-1:0]   served [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_in
    logic [63:0] record;

    assign incoming[lane] = vrd_valid[lane] & ~lane_block[lane];
    assign record[31:0] = vrd_match[lane*2] ? vrd_record[lane*64 +: 32] : 32'd0;
    assign record[63:32] = vrd_match[lane*2 + 1] ? vrd_record[lane*64 + 32 +: 32] : 32'd0;
    assign verdict_in[lane] = {record, vrd_flags[lane*3 +: 3], vrd_match[lane*2 +: 2], vrd_sid[lane*6 +: 6]};
  end

  // VERDICT QUEUES
  // Every entry carries, for each other lane, how many of that lane's
  // verdicts were formed before it. A head is the oldest verdict of all when
  // each other lane has moved exactly that many to the port. A lane queue
  // holds at most 16, so counts modulo 32 never alias.
  logic [LANES-1:0]     head_valid;
  logic [VERDICT_W-1:0] head_verdict [LANES];
  logic [STAMP_W-1:0]   head_stamp [LANES];
  logic [LANES-1:0]     vrd_push;
  logic [LANES-1:0]     vrd_pop;
  logic [LANES-1:0]     bypass;
  logic [LANES-1:0]     selected;
  logic [VRD_COUNT_W-1:0] vrd_count [LANES];
  logic                 port_free;
  logic [LANES-1:0]     choice;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_vrd
    logic [STAMP_W-1:0] stamp;

    for (genvar other = 0; other < LANES; other++) begin : g_stamp
      if (other < lane) begin : g_lower
        assign stamp[other*ORDER_W +: ORDER_W] = formed[other] + ORDER_W'(incoming[other]);
      end else if (other > lane) begin : g_upper
        assign stamp[(other-1)*ORDER_W +: ORDER_W] = formed[other];
      end
    end

    assign vrd_push[lane] = incoming[lane] & ~bypass[lane];

    hvn_queue #(
      .WIDTH(STAMP_W + VERDICT_W),
      .DEPTH(VRD_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst(vrd_queue_rst[lane]),
      .flush(1'b0),
      .scan_en(scan_en),
      .push(vrd_push[lane]),
      .push_data({stamp, verdict_in[lane]}),
      .pop(vrd_pop[lane]),
      .head_valid(head_valid[lane]),
      .head_data({head_stamp[lane], head_verdict[lane]}),
      .count(vrd_count[lane])
    );

    always_ff @(posedge clk) begin
      if (lane_rst[lane]) begin
        formed[lane] <= '0;
        served[lane] <= '0;
      end else begin
        formed[lane] <= formed[lane] + ORDER_W'(incoming[lane]);
        served[lane] <= served[lane] + ORDER_W'(selected[lane]);
      end
    end
  end

  // PRE-RESET ENTRIES
  // Entries of the always-on lanes queued while the switched lanes are reset
  // are older than any later switched verdict, so their stamps for those
  // lanes no longer count. The first old_count entries of each queue are such.
  logic [LANES-1:0] pre_reset;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_old
    if (lane < SWITCHED_FIRST) begin : g_on
      logic [VRD_COUNT_W-1:0] old_count;
      logic [VRD_COUNT_W-1:0] old_less;
      logic [VRD_COUNT_W-1:0] count_less;
      logic [VRD_COUNT_W-1:0] count_more;
      logic                   pop_free;
      logic                   push_free;
      logic [VRD_COUNT_W-1:0] count_held;
      logic [VRD_COUNT_W-1:0] count_free;
      logic [VRD_COUNT_W-1:0] old_held;
      logic [VRD_COUNT_W-1:0] old_free;

      assign pre_reset[lane] = old_count != '0;
      assign old_less = old_count - 1'b1;
      assign count_less = vrd_count[lane] - 1'b1;
      assign count_more = vrd_count[lane] + 1'b1;

      // Both outcomes of port_free are worked out ahead, so that the port's
      // ready only picks one of them.
      assign pop_free = (live_head != '0) & choice[lane];
      assign push_free = incoming[lane] & ~((live_head == '0) & choice[lane]);

      assign count_held = incoming[lane] ? count_more : vrd_count[lane];

      always_comb begin
        if (push_free & ~pop_free)
          count_free = count_more;
        else if (pop_free & ~push_free)
          count_free = count_less;
        else
          count_free = vrd_count[lane];
      end

      assign old_held = switched_block ? count_held : old_count;
      assign old_free = switched_block ? count_free : (pop_free & pre_reset[lane]) ? old_less : old_count;

      always_ff @(posedge clk) begin
        if (rst) begin
          old_count <= '0;
        end else begin
          old_count <= port_free ? old_free : old_held;
        end
      end
    end else begin : g_switched
      assign pre_reset[lane] = 1'b0;
    end
  end

  // ORDER
  logic [LANES-1:0] candidate;
  logic [LANES-1:0] live_head;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_order
    logic [LANES-1:0] older;

    for (genvar other = 0; other < LANES; other++) begin : g_other
      if (other == lane) begin : g_self
        assign older[other] = 1'b1;
      end else begin : g_pair
        localparam int SLOT = other < lane ? other : other - 1;
        logic ignore;

        assign ignore = (pre_reset[lane] | switched_block) & (lane < SWITCHED_FIRST) & (other >= SWITCHED_FIRST);
        assign older[other] = ignore | (head_stamp[lane][SLOT*ORDER_W +: ORDER_W] == served[other]);
      end
    end

    assign live_head[lane] = head_valid[lane] & ~lane_block[lane];
    assign candidate[lane] = live_head[lane] & (&older);
  end

  // SELECTION
  // A new verdict goes straight to the port only when no lane has one queued,
  // since every queued verdict is older. The lowest live head is a fallback
  // that the order rules never need.
  logic [1:0]           chosen_lane;
  logic                 chosen_valid;
  logic [VERDICT_W-1:0] chosen_verdict;

  // A switched lane's verdict that reached the port register at the second
  // edge, or sat behind a full skid register, is dropped like a normalized
  // head, and the port register loads again.
  logic port_held;
  logic port_was_free;
  logic drop_port;
  logic stage_valid;
  logic [1:0] stage_lane;
  logic [VERDICT_W-1:0] stage_verdict;
  logic vrd_skid_ready;
  logic vrd_skid_held;
  logic vrd_skid_was_held;

  assign drop_port = block_start & (port_was_free | vrd_skid_was_held) & (stage_lane >= 2'(SWITCHED_FIRST));
  assign stage_valid = port_held & ~drop_port;
  assign port_free = ~stage_valid | vrd_skid_ready;

  always_comb begin
    choice = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (candidate != '0) begin
        if (candidate[lane]) begin
          choice = '0;
          choice[lane] = 1'b1;
        end
      end else if (live_head != '0) begin
        if (live_head[lane]) begin
          choice = '0;
          choice[lane] = 1'b1;
        end
      end else if (incoming[lane]) begin
        choice = '0;
        choice[lane] = 1'b1;
      end
    end
  end

  always_comb begin
    chosen_lane = '0;
    chosen_verdict = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (choice[lane]) begin
        chosen_lane = 2'(lane);
        chosen_verdict = live_head != '0 ? head_verdict[lane] : verdict_in[lane];
      end
    end
  end

  assign chosen_valid = choice != '0;
  assign vrd_pop = (port_free && live_head != '0) ? choice : '0;
  assign bypass = (port_free && live_head == '0) ? choice : '0;
  assign selected = vrd_pop | bypass;

  // PORT REGISTER
  logic port_clk;

  hvn_clock_gate u_port_gate (
    .clk(clk),
    .enable(rst | (port_free & chosen_valid)),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rst) begin
      stage_lane <= '0;
      stage_verdict <= '0;
    end else begin
      stage_lane <= chosen_lane;
      stage_verdict <= chosen_verdict;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_held <= 1'b0;
      port_was_free <= 1'b1;
      vrd_skid_was_held <= 1'b0;
    end else begin
      port_was_free <= port_free;
      vrd_skid_was_held <= vrd_skid_held;
      if (port_free) begin
        port_held <= chosen_valid;
      end
    end
  end

  // VERDICT SKID
  hvn_skid #(
    .WIDTH(2 + VERDICT_W)
  ) u_vrd_skid (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(stage_valid),
    .in_data({stage_lane, stage_verdict}),
    .in_ready(vrd_skid_ready),
    .out_valid(port_vrd_valid),
    .out_data({port_vrd_lane, port_vrd_data, port_vrd_flags, port_vrd_match, port_vrd_sid}),
    .out_ready(port_vrd_ready),
    .held(vrd_skid_held)
  );

  // CREDITS
  // Each count is compared with its limit ahead of time, once for every change
  // that this cycle can bring, so that the late terms (the port's pop and the
  // verdict selection) only pick a finished comparison.
  localparam logic [USED_W-1:0] NRM_LIMIT = USED_W'(NRM_DEPTH - RESERVE);
  localparam logic [USED_W-1:0] VRD_LIMIT = USED_W'(VRD_DEPTH - RESERVE);

  logic [USED_W-1:0] vrd_used [LANES];
  logic [USED_W-1:0] vrd_used_next [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit
    logic [3:0] nrm_fits;                      // entry k: the count less k, plus 1, is within the limit
    logic [2:0] vrd_fits;
    logic [1:0] nrm_step;
    logic       no_take;
    logic       vrd_step;
    logic       nrm_held_ok;
    logic       nrm_popped_ok;
    logic       nrm_ok;
    logic       vrd_ok;

    for (genvar change = 0; change < 4; change++) begin : g_nrm_fits
      assign nrm_fits[change] = USED_W'(nrm_used[lane] + USED_W'(1) - USED_W'(change)) <= NRM_LIMIT;
    end

    for (genvar change = 0; change < 3; change++) begin : g_vrd_fits
      assign vrd_fits[change] = USED_W'(vrd_used[lane] + USED_W'(1) - USED_W'(change)) <= VRD_LIMIT;
    end

    // A flush leaves at most the offered byte counted, which is always within the limit.
    assign no_take = ~take[lane];
    assign nrm_step = 2'(no_take) + 2'(nrm_none[lane]);
    assign nrm_held_ok = nrm_fits[nrm_step];
    assign nrm_popped_ok = nrm_fits[nrm_step + 2'd1];
    assign nrm_ok = lane_block[lane] | (nrm_pop[lane] ? nrm_popped_ok : nrm_held_ok);

    assign vrd_step = ~take_last[lane];
    assign vrd_ok = selected[lane] ? vrd_fits[2'(vrd_step) + 2'd1] : vrd_fits[2'(vrd_step)];

    assign vrd_used_next[lane] = vrd_used[lane] + USED_W'(take_last[lane]) - USED_W'(selected[lane]);

    always_ff @(posedge clk) begin
      if (lane_rst[lane]) begin
        vrd_used[lane] <= '0;
        credit_ok[lane] <= 1'b1;
      end else begin
        vrd_used[lane] <= vrd_used_next[lane];
        credit_ok[lane] <= nrm_ok & vrd_ok;
      end
    end
  end

  // SWITCHED LANES EMPTY
  logic [LANES-1:0] lane_empty;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_empty
    if (lane >= SWITCHED_FIRST) begin : g_switched
      logic stage_empty;
      logic skid_empty;

      assign stage_empty = !(stage_valid && stage_lane == 2'(lane));
      assign skid_empty = !(vrd_skid_held && port_vrd_lane == 2'(lane)) && !nrm_skid_held[lane];
      assign lane_empty[lane] = nrm_used[lane] == '0 && vrd_used[lane] == '0 && stage_empty && skid_empty;
    end else begin : g_on
      assign lane_empty[lane] = 1'b1;
    end
  end

  assign switched_empty = &lane_empty;

  // CHECKS
`ifndef SYNTHESIS
  int reset_run = 0;                       // edges with rst high in a row, held at the limit

  always_ff @(posedge clk) reset_run <= (reset_run == CHECK_RESET_RUN) ? reset_run : (rst === 1'b1) ? reset_run + 1 : 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_nrm_check
    nrm_counted: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_run < CHECK_RESET_RUN)
      USED_W'(g_nrm[lane].count) <= g_nrm[lane].used);
  end

  order_holds: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_run < CHECK_RESET_RUN)
    live_head == '0 || candidate != '0);
`endif

endmodule
