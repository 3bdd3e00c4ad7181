`timescale 1ns / 1ps

module hvn_latency_tb;

  // SIZES AND LIMITS
  localparam int PORTS = 4;
  localparam int LANES = hvn_pkg::LANES;
  localparam int SWITCHED_FIRST = hvn_pkg::SWITCHED_FIRST;
  localparam int LANE_STREAMS = 16;
  localparam int VALUES_PER_LANE = 3750;       // 15,000 values at four lanes
  localparam int VALUE_LONGEST = 4;
  localparam int RUN_SHORTEST = 2;
  localparam int RUN_LONGEST = 4;
  localparam int LATENCY_BOUND = 10;
  localparam int CONTRACT_ALLOWANCE = 3;       // n + 3 value ends in n cycles
  localparam int RESET_CYCLES = 8;
  localparam int READY_LIMIT = 40;
  localparam int PULSE_BOUND = 16;
  localparam int DRAIN_LIMIT = 200;
  localparam int QUIET_CYCLES = 32;
  localparam int CYCLE_LIMIT = 100000;
  localparam int FAIL_LIMIT = 20;
  localparam int LATE_SHOWN = 8;
  localparam int unsigned DEFAULT_SEED = 32'h5eed_4a17;
  localparam logic [7:0] FIRST_LETTER = "a";
  localparam int LETTERS = 8;                  // values use a to h

  // TYPES
  typedef struct {
    int sid;
    bit has_a;
    bit ends_b;
    int last_edge;
    int entry_edge;
  } value_t;

  typedef struct {
    logic [7:0] data;
    int sid;
    bit last;
    int value;
  } byte_t;

  typedef struct {
    byte_t item;
    int edge_number;
  } held_t;

  typedef struct {
    logic [7:0] data;
    bit last;
  } config_t;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pc_sw_rst_n = 1'b0;
  logic [7:0] dec_data [PORTS];
  logic [5:0] dec_sid [PORTS];
  logic dec_last [PORTS];
  logic dec_valid [PORTS];
  logic dec_ready [PORTS];
  logic dec0_cfg = 1'b0;
  logic [7:0] nrm_data [PORTS];
  logic [5:0] nrm_sid [PORTS];
  logic nrm_last [PORTS];
  logic nrm_valid [PORTS];
  logic [63:0] pe_vrd_data;
  logic [1:0] pe_vrd_lane;
  logic [5:0] pe_vrd_sid;
  logic [1:0] pe_vrd_match;
  logic [2:0] pe_vrd_flags;
  logic pe_vrd_valid;
  logic pe_cfg_done;
  logic pe_cfg_drop;
  logic pc_sw_idle;
  logic [15:0] scan_out;

  hvn_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .dec0_data(dec_data[0]), .dec0_sid(dec_sid[0]), .dec0_last(dec_last[0]),
    .dec0_valid(dec_valid[0]), .dec0_ready(dec_ready[0]), .dec0_cfg(dec0_cfg),
    .dec1_data(dec_data[1]), .dec1_sid(dec_sid[1]), .dec1_last(dec_last[1]),
    .dec1_valid(dec_valid[1]), .dec1_ready(dec_ready[1]),
    .dec2_data(dec_data[2]), .dec2_sid(dec_sid[2]), .dec2_last(dec_last[2]),
    .dec2_valid(dec_valid[2]), .dec2_ready(dec_ready[2]),
    .dec3_data(dec_data[3]), .dec3_sid(dec_sid[3]), .dec3_last(dec_last[3]),
    .dec3_valid(dec_valid[3]), .dec3_ready(dec_ready[3]),
    .pe0_nrm_data(nrm_data[0]), .pe0_nrm_sid(nrm_sid[0]), .pe0_nrm_last(nrm_last[0]),
    .pe0_nrm_valid(nrm_valid[0]), .pe0_nrm_ready(1'b1),
    .pe1_nrm_data(nrm_data[1]), .pe1_nrm_sid(nrm_sid[1]), .pe1_nrm_last(nrm_last[1]),
    .pe1_nrm_valid(nrm_valid[1]), .pe1_nrm_ready(1'b1),
    .pe2_nrm_data(nrm_data[2]), .pe2_nrm_sid(nrm_sid[2]), .pe2_nrm_last(nrm_last[2]),
    .pe2_nrm_valid(nrm_valid[2]), .pe2_nrm_ready(1'b1),
    .pe3_nrm_data(nrm_data[3]), .pe3_nrm_sid(nrm_sid[3]), .pe3_nrm_last(nrm_last[3]),
    .pe3_nrm_valid(nrm_valid[3]), .pe3_nrm_ready(1'b1),
    .pe_vrd_data(pe_vrd_data),
    .pe_vrd_lane(pe_vrd_lane),
    .pe_vrd_sid(pe_vrd_sid),
    .pe_vrd_match(pe_vrd_match),
    .pe_vrd_flags(pe_vrd_flags),
    .pe_vrd_valid(pe_vrd_valid),
    .pe_vrd_ready(1'b1),
    .pe_cfg_done(pe_cfg_done),
    .pe_cfg_drop(pe_cfg_drop),
    .pc_sw_iso(1'b0),
    .pc_sw_rst_n(pc_sw_rst_n),
    .pc_sw_idle(pc_sw_idle),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // PROBES
  // Read only. A byte leaves the ingress head for E1 at an edge where its
  // lane's head_move was 1 in the cycle before.
  logic head_move [PORTS];
  logic [5:0] head_sid [PORTS];

  for (genvar lane = 0; lane < PORTS; lane++) begin : g_probe
    if (lane < SWITCHED_FIRST) begin : g_always_on
      assign head_move[lane] = dut.g_lane[lane].u_lane.u_context.head_move;
      assign head_sid[lane] = dut.g_lane[lane].u_lane.u_context.head_sid;
    end else if (lane < LANES) begin : g_switched
      localparam int INDEX = lane - SWITCHED_FIRST;
      assign head_move[lane] = dut.u_switched.g_lane[INDEX].u_lane.u_context.head_move;
      assign head_sid[lane] = dut.u_switched.g_lane[INDEX].u_lane.u_context.head_sid;
    end else begin : g_absent
      assign head_move[lane] = 1'b0;
      assign head_sid[lane] = 6'd0;
    end
  end

  // RUN STATE
  string test_name = "interleaved";
  real period_ns = 0.8;
  int unsigned seed = DEFAULT_SEED;
  int unsigned random_state = DEFAULT_SEED;
  int edge_count = 0;
  int fail_count = 0;
  bit traffic_on = 1'b0;
  bit runs_mode = 1'b0;

  // GENERATOR
  value_t values [$];
  int open_value [PORTS][LANE_STREAMS];
  int bytes_left [PORTS][LANE_STREAMS];
  int previous_stream [PORTS];
  int run_left [PORTS];
  int closed_values [PORTS];
  bit offered [PORTS];
  byte_t offer [PORTS];
  config_t config_queue [$];
  int config_packets = 0;

  // SCOREBOARD
  int expected_vrd [PORTS][$];                 // values in last-byte order
  byte_t expected_nrm [PORTS][$];
  held_t ingress [PORTS][$];
  int done_count = 0;
  int config_end_edge = -1;
  int last_transfer_edge = 0;

  // CONTRACT
  int keeper_excess = 0;
  int transfer_excess = 0;
  int entry_excess = 0;
  int transfer_excess_max = 0;
  int entry_excess_max = 0;
  int ends_per_cycle_max = 0;

  // MEASUREMENTS
  int traffic_start_edge = 0;
  int traffic_end_edge = 0;
  int verdict_count = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int entry_latency_max = 0;
  int late_count = 0;
  int latency_count [int];
  int hold_max = 0;
  int held_bytes = 0;
  int held_last_bytes = 0;
  int byte_count = 0;
  int previous_entry_edge = 0;
  int previous_transfer_edge = 0;
  int previous_lane = 0;
  int transfer_inversions = 0;
  int ready_low_cycles = 0;

  always #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk) edge_count <= edge_count + 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8;
    end
    #(period_ns * CYCLE_LIMIT);
    $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, CYCLE_LIMIT);
    $finish;
  end

  // RANDOM NUMBERS
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  function automatic void fail(string message);
    fail_count++;
    $display("BENCH FAIL %s edge %0d: %s", test_name, edge_count + 1, message);
    if (fail_count >= FAIL_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, fail_count);
      $finish;
    end
  endfunction

  // TABLES
  // In the class map a is class 1, b class 2 and the other letters class 0.
  // Engine 0 accepts a value that contains a, engine 1 one that ends in b.
  // Only states 0 and 1 and bank 0 are reached, so nothing else is loaded.
  function automatic logic [31:0] record_of(int lane, int engine);
    return {8'(16 * engine + lane + 1), 24'h5a_c3_96};
  endfunction

  function automatic void queue_packet(logic [7:0] bytes [$]);
    foreach (bytes[index]) begin
      config_queue.push_back('{data: bytes[index], last: index == bytes.size() - 1});
    end
    config_packets++;
  endfunction

  function automatic void queue_tables();
    logic [7:0] bytes [$];
    logic [31:0] record;
    for (int letter = 0; letter < LETTERS; letter++) begin
      bytes = '{8'h01, FIRST_LETTER + 8'(letter), letter == 0 ? 8'd1 : letter == 1 ? 8'd2 : 8'd0};
      queue_packet(bytes);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int engine = 0; engine < 2; engine++) begin
        for (int state = 0; state < 2; state++) begin
          bytes = '{{1'b0, 1'(engine), 2'(lane), 4'h2}, 8'(state)};
          for (int class_value = 0; class_value < 16; class_value++) begin
            if (engine == 0) begin
              bytes.push_back((state == 1 || class_value == 1) ? 8'd1 : 8'd0);
            end else begin
              bytes.push_back(class_value == 2 ? 8'd1 : 8'd0);
            end
          end
          queue_packet(bytes);
        end
        bytes = '{{1'b0, 1'(engine), 2'(lane), 4'h3}, 8'd0, 8'h02, 8'h00, 8'h00, 8'h00};
        queue_packet(bytes);
        record = record_of(lane, engine);
        bytes = '{{1'b0, 1'(engine), 2'(lane), 4'h4}, 8'd1, record[7:0], record[15:8], record[23:16], record[31:24]};
        queue_packet(bytes);
      end
    end
  endfunction

  // GENERATOR
  // Each lane carries its own 16 streams. Interleaved traffic changes stream
  // on every byte, runs2 after a run of two to four bytes, and a lane stops
  // once VALUES_PER_LANE of its values have ended. Values still open then get
  // no last byte and expect no verdict.
  function automatic int stream_sid(int lane, int stream);
    return 4 * stream + lane;
  endfunction

  function automatic void next_byte(int lane);
    int stream;
    int value;
    int length;
    if (runs_mode && run_left[lane] > 0) begin
      stream = previous_stream[lane];
      run_left[lane]--;
    end else begin
      stream = previous_stream[lane] < 0 ? pick(0, LANE_STREAMS - 1)
                                         : (previous_stream[lane] + pick(1, LANE_STREAMS - 1)) % LANE_STREAMS;
      run_left[lane] = runs_mode ? pick(RUN_SHORTEST, RUN_LONGEST) - 1 : 0;
    end
    previous_stream[lane] = stream;

    if (open_value[lane][stream] < 0) begin
      length = pick(1, VALUE_LONGEST);
      values.push_back('{sid: stream_sid(lane, stream), has_a: 1'b0, ends_b: 1'b0, last_edge: -1, entry_edge: -1});
      open_value[lane][stream] = values.size() - 1;
      bytes_left[lane][stream] = length;
    end
    value = open_value[lane][stream];
    bytes_left[lane][stream]--;

    offer[lane].data = FIRST_LETTER + 8'(pick(0, LETTERS - 1));
    offer[lane].sid = values[value].sid;
    offer[lane].value = value;
    offer[lane].last = bytes_left[lane][stream] == 0;
    values[value].has_a |= offer[lane].data == "a";
    values[value].ends_b = offer[lane].data == "b";
    if (offer[lane].last) begin
      open_value[lane][stream] = -1;
      closed_values[lane]++;
    end
    offered[lane] = 1'b1;
  endfunction

  // DRIVE
  // Inputs change at the falling edge. ready is a register output, so the
  // bench knows before the edge whether an offered byte transfers.
  function automatic void drive();
    int admitted = 0;
    int budget = CONTRACT_ALLOWANCE + 1 - (keeper_excess > 0 ? keeper_excess : 0);
    int start = pick(0, LANES - 1);
    int lane;
    bit show;

    for (int port = 0; port < PORTS; port++) begin
      dec_valid[port] = 1'b0;
      dec_last[port] = 1'b0;
    end
    dec0_cfg = 1'b0;

    if (config_queue.size() > 0) begin
      dec_valid[0] = 1'b1;
      dec_data[0] = config_queue[0].data;
      dec_sid[0] = 6'd0;
      dec_last[0] = config_queue[0].last;
      dec0_cfg = 1'b1;
      return;
    end
    if (!traffic_on) begin
      return;
    end

    // CONTRACT KEEPER
    // A last byte is shown only where it transfers and fits the allowance.
    for (int step = 0; step < LANES; step++) begin
      lane = (start + step) % LANES;
      if (!offered[lane] && closed_values[lane] < VALUES_PER_LANE) begin
        next_byte(lane);
      end
      if (!offered[lane]) begin
        continue;
      end
      show = 1'b1;
      if (offer[lane].last) begin
        show = dec_ready[lane] === 1'b1 && admitted < budget;
        admitted += int'(show);
      end
      dec_valid[lane] = show;
      dec_data[lane] = offer[lane].data;
      dec_sid[lane] = 6'(offer[lane].sid);
      dec_last[lane] = offer[lane].last;
    end
    keeper_excess = admitted - 1 + (keeper_excess > 0 ? keeper_excess : 0);
  endfunction

  // OBSERVE
  // A quarter period after the inputs change, what stands on the ports
  // transfers at the next rising edge, edge_count + 1.
  function automatic void check_verdict(int transfer_edge);
    int lane = int'(pe_vrd_lane);
    int value;
    int latency;
    logic [63:0] data;
    logic [1:0] match;
    if (lane >= LANES || expected_vrd[lane].size() == 0) begin
      fail($sformatf("verdict for lane %0d stream %0d without an ended value", lane, pe_vrd_sid));
      return;
    end
    value = expected_vrd[lane].pop_front();
    verdict_count++;
    if (int'(pe_vrd_sid) != values[value].sid) begin
      fail($sformatf("lane %0d verdict for stream %0d where stream %0d ended first", lane, pe_vrd_sid,
                     values[value].sid));
      return;
    end
    match = {values[value].ends_b, values[value].has_a};
    data = {match[1] ? record_of(lane, 1) : 32'd0, match[0] ? record_of(lane, 0) : 32'd0};
    if (pe_vrd_match !== match || pe_vrd_data !== data || pe_vrd_flags !== 3'b000) begin
      fail($sformatf("lane %0d stream %0d verdict match %02b flags %03b data %016h, expected %02b 000 %016h", lane,
                     pe_vrd_sid, pe_vrd_match, pe_vrd_flags, pe_vrd_data, match, data));
    end

    // ORDER ACROSS LANES
    // Verdicts leave by the edge at which the last byte entered its pipeline,
    // the lower lane first within an edge, so a held last byte lets later
    // transfers of other lanes pass it.
    if (values[value].entry_edge < previous_entry_edge
        || (values[value].entry_edge == previous_entry_edge && lane < previous_lane)) begin
      fail($sformatf("lane %0d verdict with entry at edge %0d after lane %0d with entry at edge %0d", lane,
                     values[value].entry_edge, previous_lane, previous_entry_edge));
    end
    transfer_inversions += int'(values[value].last_edge < previous_transfer_edge);
    previous_entry_edge = values[value].entry_edge;
    previous_transfer_edge = values[value].last_edge;
    previous_lane = lane;

    // Latency counts edges from the last byte's transfer to the verdict's, so
    // a verdict with nothing ahead of it gives 7.
    latency = transfer_edge - values[value].last_edge;
    latency_count[latency] = latency_count.exists(latency) ? latency_count[latency] + 1 : 1;
    latency_min = latency < latency_min ? latency : latency_min;
    latency_max = latency > latency_max ? latency : latency_max;
    if (transfer_edge - values[value].entry_edge > entry_latency_max) begin
      entry_latency_max = transfer_edge - values[value].entry_edge;
    end
    if (latency > LATENCY_BOUND) begin
      late_count++;
      if (late_count <= LATE_SHOWN) begin
        $display("- late verdict: lane %0d stream %0d, last byte transferred at edge %0d and entered at %0d, %s",
                 lane, values[value].sid, values[value].last_edge, values[value].entry_edge,
                 $sformatf("verdict at %0d (%0d cycles)", transfer_edge, latency));
      end
    end
  endfunction

  function automatic void observe();
    int next_edge = edge_count + 1;
    int ends = 0;
    int entries = 0;
    held_t held;
    byte_t expected;

    if (pe_cfg_drop === 1'b1) begin
      fail("a table packet was dropped");
    end
    done_count += int'(pe_cfg_done === 1'b1);

    // INGRESS HOLD
    // A byte that moves on at the edge after its transfer has a hold of 0.
    for (int lane = 0; lane < LANES; lane++) begin
      if (head_move[lane] !== 1'b1) begin
        continue;
      end
      if (ingress[lane].size() == 0) begin
        fail($sformatf("lane %0d head moves with no value byte accepted", lane));
        continue;
      end
      held = ingress[lane].pop_front();
      if (int'(head_sid[lane]) != held.item.sid) begin
        fail($sformatf("lane %0d head holds stream %0d where stream %0d is next", lane, head_sid[lane], held.item.sid));
      end
      if (next_edge - held.edge_number - 1 > 0) begin
        held_bytes++;
        held_last_bytes += int'(held.item.last);
        hold_max = next_edge - held.edge_number - 1 > hold_max ? next_edge - held.edge_number - 1 : hold_max;
      end
      if (held.item.last) begin
        values[held.item.value].entry_edge = next_edge - 1;
        entries++;
      end
    end

    // TRANSFERS
    for (int lane = 0; lane < LANES; lane++) begin
      if (traffic_on && dec_ready[lane] !== 1'b1) begin
        ready_low_cycles++;
      end
      if (dec_valid[lane] !== 1'b1 || dec_ready[lane] !== 1'b1) begin
        continue;
      end
      if (lane == 0 && dec0_cfg) begin
        if (config_queue[0].last) begin
          config_end_edge = next_edge;
        end
        void'(config_queue.pop_front());
        continue;
      end
      ingress[lane].push_back('{item: offer[lane], edge_number: next_edge});
      expected_nrm[lane].push_back(offer[lane]);
      byte_count++;
      last_transfer_edge = next_edge;
      if (offer[lane].last) begin
        values[offer[lane].value].last_edge = next_edge;
        expected_vrd[lane].push_back(offer[lane].value);
        ends++;
      end
      offered[lane] = 1'b0;
    end

    // CONTRACT AS DELIVERED
    // The excess is the most value ends less cycles over the windows that end
    // at this edge. It is kept at transfer edges and, as a figure only, at the
    // edges at which last bytes enter their pipelines.
    if (traffic_on) begin
      transfer_excess = ends - 1 + (transfer_excess > 0 ? transfer_excess : 0);
      entry_excess = entries - 1 + (entry_excess > 0 ? entry_excess : 0);
      transfer_excess_max = transfer_excess > transfer_excess_max ? transfer_excess : transfer_excess_max;
      entry_excess_max = entry_excess > entry_excess_max ? entry_excess : entry_excess_max;
      ends_per_cycle_max = ends > ends_per_cycle_max ? ends : ends_per_cycle_max;
    end

    // NORMALIZED BYTES
    for (int lane = 0; lane < LANES; lane++) begin
      if (nrm_valid[lane] !== 1'b1) begin
        continue;
      end
      if (expected_nrm[lane].size() == 0) begin
        fail($sformatf("lane %0d normalized byte %02h with no input byte", lane, nrm_data[lane]));
        continue;
      end
      expected = expected_nrm[lane].pop_front();
      if (nrm_data[lane] !== expected.data || int'(nrm_sid[lane]) != expected.sid
          || nrm_last[lane] !== expected.last) begin
        fail($sformatf("lane %0d normalized byte %02h stream %0d last %0d, expected %02h stream %0d last %0d", lane,
                       nrm_data[lane], nrm_sid[lane], nrm_last[lane], expected.data, expected.sid, expected.last));
      end
    end

    if (pe_vrd_valid === 1'b1) begin
      check_verdict(next_edge);
    end
  endfunction

  // CYCLES
  task automatic cycle();
    @(negedge clk);
    drive();
    #(period_ns / 4.0);
    observe();
  endtask

  task automatic cycles(int count);
    repeat (count) cycle();
  endtask

  function automatic int outstanding();
    int count = config_queue.size();
    for (int lane = 0; lane < LANES; lane++) begin
      count += expected_vrd[lane].size() + expected_nrm[lane].size();
    end
    return count;
  endfunction

  task automatic wait_ready(string after);
    int waited = 0;
    bit all_up = 1'b0;
    while (!all_up && waited < READY_LIMIT) begin
      cycle();
      waited++;
      all_up = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        all_up &= dec_ready[lane] === 1'b1;
      end
    end
    if (!all_up) begin
      fail($sformatf("decoder ready still 0 on a present lane %0d cycles after %s", READY_LIMIT, after));
    end
  endtask

  // RESET AND TABLE LOAD
  task automatic reset_block();
    rst_n = 1'b0;
    pc_sw_rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    pc_sw_rst_n = 1'b1;
    wait_ready("reset");
  endtask

  task automatic load_tables();
    queue_tables();
    while (config_queue.size() > 0 && edge_count < CYCLE_LIMIT) begin
      cycle();
    end
    while (done_count < config_packets && edge_count <= config_end_edge + PULSE_BOUND) begin
      cycle();
    end
    if (done_count != config_packets) begin
      fail($sformatf("%0d of %0d table packets applied", done_count, config_packets));
    end
    wait_ready("the table load");
  endtask

  // TRAFFIC
  task automatic run_traffic();
    bit sending = 1'b1;
    int waited = 0;
    for (int lane = 0; lane < PORTS; lane++) begin
      previous_stream[lane] = -1;
      run_left[lane] = 0;
      closed_values[lane] = 0;
      offered[lane] = 1'b0;
      for (int stream = 0; stream < LANE_STREAMS; stream++) begin
        open_value[lane][stream] = -1;
      end
    end
    traffic_on = 1'b1;
    traffic_start_edge = edge_count + 1;
    while (sending) begin
      cycle();
      sending = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        sending |= offered[lane] || closed_values[lane] < VALUES_PER_LANE;
      end
    end
    traffic_end_edge = last_transfer_edge;
    while (outstanding() > 0 && waited < DRAIN_LIMIT) begin
      cycle();
      waited++;
    end
    traffic_on = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (expected_vrd[lane].size() > 0 || expected_nrm[lane].size() > 0) begin
        fail($sformatf("lane %0d: %0d verdicts and %0d normalized bytes missing %0d cycles after the last byte", lane,
                       expected_vrd[lane].size(), expected_nrm[lane].size(), DRAIN_LIMIT));
      end
    end
    cycles(QUIET_CYCLES);
  endtask

  // FIGURES
  task automatic report();
    int values_ended = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      values_ended += closed_values[lane];
    end
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE values %0d", values_ended);
    $display("FIGURE verdicts %0d", verdict_count);
    $display("FIGURE value_bytes %0d", byte_count);
    $display("FIGURE traffic_cycles %0d", traffic_end_edge - traffic_start_edge + 1);
    $display("FIGURE ready_low_lane_cycles %0d", ready_low_cycles);
    $display("FIGURE contract_window_max %0d", transfer_excess_max);
    $display("FIGURE contract_window_max_at_entry %0d", entry_excess_max);
    $display("FIGURE value_ends_per_cycle_max %0d", ends_per_cycle_max);
    $display("FIGURE verdict_latency_min_cycles %0d", latency_min);
    $display("FIGURE verdict_latency_max_cycles %0d", latency_max);
    $display("FIGURE verdict_latency_from_entry_max_cycles %0d", entry_latency_max);
    $display("FIGURE verdicts_over_%0d %0d of %0d", LATENCY_BOUND, late_count, verdict_count);
    foreach (latency_count[latency]) begin
      $display("FIGURE verdicts_at_%0d_cycles %0d", latency, latency_count[latency]);
    end
    $display("FIGURE verdicts_after_later_transfer %0d", transfer_inversions);
    $display("FIGURE ingress_hold_max_cycles %0d", hold_max);
    $display("FIGURE bytes_held %0d of %0d", held_bytes, byte_count);
    $display("FIGURE last_bytes_held %0d of %0d", held_last_bytes, values_ended);
  endtask

  // CHECKS OF THE RUN
  task automatic check_run();
    if (verdict_count == 0) begin
      fail("no verdict at all");
    end
    if (transfer_excess_max > CONTRACT_ALLOWANCE) begin
      fail($sformatf("bench broke the latency contract: %0d value ends over a window's length, allowed %0d",
                     transfer_excess_max, CONTRACT_ALLOWANCE));
    end
    if (late_count > 0) begin
      fail($sformatf("%0d of %0d verdicts left more than %0d cycles after their last byte transferred, the latest %0d",
                     late_count, verdict_count, LATENCY_BOUND, latency_max));
    end
  endtask

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      dec_valid[port] = 1'b0;
      dec_data[port] = 8'h00;
      dec_sid[port] = 6'd0;
      dec_last[port] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed) && seed != 0) begin
      random_state = seed;
    end else begin
      seed = DEFAULT_SEED;
    end
    case (test_name)
      "interleaved": runs_mode = 1'b0;
      "runs2": runs_mode = 1'b1;
      default: begin
        $display("BENCH FAIL %s: unknown test", test_name);
        $finish;
      end
    endcase
    reset_block();
    load_tables();
    run_traffic();
    report();
    check_run();
    $display("- %s: seed %08h, %0d cycles", test_name, seed, edge_count);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, fail_count);
    end
    $finish;
  end

endmodule
