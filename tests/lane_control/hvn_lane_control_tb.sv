`timescale 1ns / 1ps

module hvn_lane_control_tb;

  // LANES
  // The count comes from the package, so one source serves every build. The
  // pinout keeps four ports, and those of absent lanes stay idle.
  localparam int LANES = hvn_pkg::LANES;
  localparam int SWITCHED_FIRST = hvn_pkg::SWITCHED_FIRST;
  localparam int PORTS = 4;

  // LIMITS
  localparam int RESET_CYCLES = 8;
  localparam int READY_BOUND = 8;              // ready after a reset ends
  localparam int WAKE_LIMIT = 32;              // ready after isolation ends, which has no stated bound
  localparam int IDLE_LIMIT = 32;
  localparam int PULSE_BOUND = 16;
  localparam int VERDICT_LIMIT = 40;
  localparam int CYCLE_LIMIT = 12000;
  localparam int FAIL_LIMIT = 20;
  localparam int FIRST_OFFSET = -3;
  localparam int LAST_OFFSET = 14;
  localparam int OFFSETS = LAST_OFFSET - FIRST_OFFSET + 1;
  localparam logic [7:0] TAB = 8'h09;
  localparam logic [3:0] TYPE_CONTROL = 4'd5;
  localparam logic [3:0] TYPE_UNKNOWN = 4'd6;
  localparam int ISOLATED_CYCLES = 6;          // quiet cycles under isolation before a case starts
  localparam int HELD_CYCLES = 10;             // a byte held valid under isolation
  localparam int HELD_SID = 9;
  localparam int SETTLE_CYCLES = 8;            // wait for a second copy of a value's output
  localparam int TRAFFIC_VALUES = 6;           // values per present lane around a packet
  localparam int TRACE_CYCLES = 300;

  // EVENTS
  typedef enum int {
    ISOLATE,            // pc_sw_iso rises and stays up past the pulse window
    SWITCHED_RESET,     // pc_sw_rst_n low for the minimum length
    BOTH,               // both at once, isolation held past the pulse window
    RELEASE,            // pc_sw_rst_n, low since before the packet, rises
    WAKE                // pc_sw_iso, high since before the packet, falls
  } event_t;

  typedef struct packed {
    logic [7:0] data;
    logic [5:0] sid;
    logic last;
    logic cfg;
  } source_t;

  typedef struct packed {
    logic [7:0] data;
    logic [5:0] sid;
    logic last;
  } normalized_t;

  typedef struct packed {
    logic [1:0] lane;
    logic [5:0] sid;
    logic [2:0] flags;
  } verdict_t;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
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
  logic pc_sw_iso = 1'b0;
  logic pc_sw_rst_n = 1'b0;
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
    .pc_sw_iso(pc_sw_iso),
    .pc_sw_rst_n(pc_sw_rst_n),
    .pc_sw_idle(pc_sw_idle),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "isolate";
  real period_ns = 0.8;
  int edge_count = 0;
  int fail_count = 0;
  int trial_count = 0;

  // SOURCES AND RECEIVED OUTPUTS
  source_t source [PORTS][$];
  normalized_t received_nrm [PORTS][$];
  verdict_t received_vrd [$];
  bit pulse_drop [$];
  int pulse_edge [$];
  bit pulse_single = 1'b0;                     // the last packet gave exactly one pulse
  int pulse_delay = 0;                         // edges from its last byte to its pulse
  int config_end_edge = -1;

  // EXPECTED VALUES
  normalized_t expected_nrm [PORTS][$];
  int expected_sid [PORTS][$];                 // streams of the lane's verdicts, in order

  // TRACES OF A PACKET TRIAL
  string trace_ready [PORTS];                  // decL_ready per cycle, 1 or 0
  string trace_idle;

  // CONTROL PINS FOR THE NEXT EDGE
  logic next_rst_n = 1'b0;
  logic next_sw_rst_n = 1'b0;
  logic next_iso = 1'b0;
  bit idle_at_rise = 1'b1;                     // pc_sw_idle as the controller saw it when raising pc_sw_iso

  // SETTINGS THAT THE BENCH EXPECTS
  bit tab_plain [PORTS];

  // PROBES
  bit probe_queued [PORTS];
  bit probe_in_reset [PORTS];
  int probe_sid [PORTS];
  int first_edge [PORTS];                      // edge of the lane's first value byte in the trial
  int release_edge = 0;                        // first edge that samples pc_sw_rst_n high again
  bit release_isolated = 1'b0;

  // SWEEP RESULTS
  bit sweep_drop [OFFSETS];
  bit sweep_reset [OFFSETS];                   // isolation met pc_sw_idle at 0 and a reset followed
  int sweep_delay [OFFSETS];
  bit trial_reset = 1'b0;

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

  function automatic void fail(string message);
    fail_count++;
    $display("BENCH FAIL %s edge %0d: %s", test_name, edge_count, message);
    if (fail_count >= FAIL_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, fail_count);
      $finish;
    end
  endfunction

  function automatic string event_name(event_t kind);
    case (kind)
      ISOLATE: return "isolation";
      SWITCHED_RESET: return "switched reset";
      BOTH: return "isolation and switched reset";
      RELEASE: return "switched reset release";
      default: return "isolation release";
    endcase
  endfunction

  // ONE CYCLE
  // Inputs change at the falling edge. A quarter period later every output
  // has settled, so a transfer seen then takes place at the next rising edge.
  // Pins set between two calls are first sampled at edge_count + 2.
  task automatic cycle();
    @(negedge clk);
    if (next_iso && !pc_sw_iso) begin
      idle_at_rise = pc_sw_idle === 1'b1;
    end
    if (next_sw_rst_n && !pc_sw_rst_n) begin
      release_edge = edge_count + 1;
      release_isolated = next_iso;
    end
    rst_n = next_rst_n;
    pc_sw_rst_n = next_sw_rst_n;
    pc_sw_iso = next_iso;
    for (int lane = 0; lane < PORTS; lane++) begin
      dec_valid[lane] = source[lane].size() > 0;
      if (source[lane].size() > 0) begin
        dec_data[lane] = source[lane][0].data;
        dec_sid[lane] = source[lane][0].sid;
        dec_last[lane] = source[lane][0].last;
        if (lane == 0) begin
          dec0_cfg = source[lane][0].cfg;
        end
      end else begin
        dec_data[lane] = 8'h00;
        dec_sid[lane] = 6'd0;
        dec_last[lane] = 1'b0;
        if (lane == 0) begin
          dec0_cfg = 1'b0;
        end
      end
    end
    #(period_ns / 4.0);
    observe();
  endtask

  function automatic void observe();
    int next_edge = edge_count + 1;
    if (!rst_n) begin
      return;
    end
    for (int lane = 0; lane < PORTS; lane++) begin
      if (dec_valid[lane] && dec_ready[lane] === 1'b1) begin
        if (source[lane][0].last && source[lane][0].cfg) begin
          config_end_edge = next_edge;
        end
        if (!source[lane][0].cfg && first_edge[lane] < 0) begin
          first_edge[lane] = next_edge;
        end
        void'(source[lane].pop_front());
      end
      if (nrm_valid[lane] === 1'b1) begin
        received_nrm[lane].push_back('{data: nrm_data[lane], sid: nrm_sid[lane], last: nrm_last[lane]});
      end
      if (lane >= LANES && (dec_ready[lane] !== 1'b0 || nrm_valid[lane] !== 1'b0)) begin
        fail($sformatf("absent lane %0d shows dec%0d_ready %b and pe%0d_nrm_valid %b", lane, lane, dec_ready[lane],
                       lane, nrm_valid[lane]));
      end
    end
    if (pe_vrd_valid === 1'b1) begin
      received_vrd.push_back('{lane: pe_vrd_lane, sid: pe_vrd_sid, flags: pe_vrd_flags});
    end
    if (pe_cfg_done === 1'b1 && pe_cfg_drop === 1'b1) begin
      fail("pe_cfg_done and pe_cfg_drop together");
    end
    if (pe_cfg_done === 1'b1 || pe_cfg_drop === 1'b1) begin
      pulse_drop.push_back(pe_cfg_drop === 1'b1);
      pulse_edge.push_back(edge_count);
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) cycle();
  endtask

  task automatic wait_ready(int lane, int limit, string after);
    int waited = 0;
    while (dec_ready[lane] !== 1'b1 && waited <= limit) begin
      cycle();
      waited++;
    end
    if (dec_ready[lane] !== 1'b1) begin
      fail($sformatf("dec%0d_ready still 0 %0d cycles after %s", lane, limit, after));
    end
  endtask

  task automatic wait_idle();
    int waited = 0;
    while (pc_sw_idle !== 1'b1 && waited < IDLE_LIMIT) begin
      cycle();
      waited++;
    end
    if (pc_sw_idle !== 1'b1) begin
      fail($sformatf("pc_sw_idle still 0 after %0d quiet cycles", IDLE_LIMIT));
    end
  endtask

  // BLOCK RESET
  // Every trial starts from rst_n, so that all lanes hold tab_plain = 1 and
  // every trial of a sweep starts from the same state.
  task automatic block_reset();
    next_rst_n = 1'b0;
    next_sw_rst_n = 1'b0;
    next_iso = 1'b0;
    for (int lane = 0; lane < PORTS; lane++) begin
      source[lane].delete();
      received_nrm[lane].delete();
      expected_nrm[lane].delete();
      expected_sid[lane].delete();
      tab_plain[lane] = 1'b1;
      probe_queued[lane] = 1'b0;
      probe_in_reset[lane] = 1'b0;
      first_edge[lane] = -1;
    end
    received_vrd.delete();
    pulse_drop.delete();
    pulse_edge.delete();
    wait_cycles(RESET_CYCLES);
    next_rst_n = 1'b1;
    next_sw_rst_n = 1'b1;
    cycle();
    for (int lane = 0; lane < LANES; lane++) begin
      wait_ready(lane, READY_BOUND, "rst_n rises");
    end
    wait_idle();
  endtask

  // SWITCHED RESET OF THE MINIMUM LENGTH
  task automatic switched_reset();
    next_sw_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    next_sw_rst_n = 1'b1;
    cycle();
  endtask

  // CONFIGURATION PACKETS
  function automatic void queue_control(int lane, bit plain);
    source[0].push_back('{data: 8'(lane << 4) | 8'(TYPE_CONTROL), sid: 6'd0, last: 1'b0, cfg: 1'b1});
    source[0].push_back('{data: {7'd0, plain}, sid: 6'd0, last: 1'b1, cfg: 1'b1});
  endfunction

  // Returns the packet's pulse, 1 for a drop. With whole set, it waits out
  // PULSE_BOUND cycles after the last byte, else only until the pulse.
  task automatic collect_pulse(int end_edge, bit whole, output bit drop);
    drop = 1'b0;
    while (edge_count < end_edge + PULSE_BOUND && (whole || pulse_drop.size() == 0)) begin
      cycle();
    end
    if (pulse_drop.size() != 1) begin
      fail($sformatf("%0d configuration pulses for one packet that ended at edge %0d",
                     pulse_drop.size(), end_edge));
    end else if (pulse_edge[0] <= end_edge || pulse_edge[0] > end_edge + PULSE_BOUND) begin
      fail($sformatf("pulse at edge %0d for a packet that ended at edge %0d", pulse_edge[0], end_edge));
    end
    pulse_single = pulse_drop.size() == 1;
    if (pulse_drop.size() > 0) begin
      drop = pulse_drop[0];
      pulse_delay = pulse_edge[0] - end_edge;
    end
    pulse_drop.delete();
    pulse_edge.delete();
  endtask

  task automatic apply_control(int lane, bit plain);
    bit drop;
    config_end_edge = -1;
    queue_control(lane, plain);
    while (source[0].size() > 0) begin
      cycle();
    end
    collect_pulse(config_end_edge, 1'b0, drop);
    if (drop) begin
      fail($sformatf("lane control packet for lane %0d dropped with the lane running", lane));
    end else begin
      tab_plain[lane] = plain;
    end
  endtask

  // TAB PROBE
  // A value a, tab, b on a lane. Its verdict shows the lane's tab_plain
  // setting in the control flag and nothing else. A probe queued while its
  // lane is in reset transfers in the first cycle of ready.
  function automatic void queue_probe(int lane);
    logic [7:0] value [3] = '{"a", TAB, "b"};
    if (probe_queued[lane]) begin
      return;
    end
    probe_queued[lane] = 1'b1;
    probe_in_reset[lane] = lane >= SWITCHED_FIRST && !next_sw_rst_n;
    probe_sid[lane] = (trial_count * 7 + lane * 13) % 64;
    for (int position = 0; position < 3; position++) begin
      source[lane].push_back('{data: value[position], sid: 6'(probe_sid[lane]), last: position == 2, cfg: 1'b0});
    end
  endfunction

  task automatic check_probes();
    int expected = 0;
    int waited = 0;
    logic [7:0] value [3] = '{"a", TAB, "b"};
    for (int lane = 0; lane < LANES; lane++) begin
      expected += int'(probe_queued[lane]);
    end
    while (received_vrd.size() < expected && waited < VERDICT_LIMIT) begin
      cycle();
      waited++;
    end
    wait_cycles(4);
    if (received_vrd.size() != expected) begin
      fail($sformatf("%0d verdicts for %0d probe values", received_vrd.size(), expected));
    end
    foreach (received_vrd[index]) begin
      verdict_t verdict = received_vrd[index];
      int lane = int'(verdict.lane);
      if (!probe_queued[lane] || int'(verdict.sid) != probe_sid[lane]) begin
        fail($sformatf("verdict for lane %0d stream %0d that no probe sent", lane, verdict.sid));
      end else if (verdict.flags != {2'b00, ~tab_plain[lane]}) begin
        fail($sformatf("lane %0d flags %03b for a, tab, b: tab_plain should be %0d",
                       lane, verdict.flags, tab_plain[lane]));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (received_nrm[lane].size() != (probe_queued[lane] ? 3 : 0)) begin
        fail($sformatf("lane %0d gave %0d normalized bytes for the probe", lane, received_nrm[lane].size()));
      end else if (probe_queued[lane]) begin
        for (int position = 0; position < 3; position++) begin
          normalized_t byte_out = received_nrm[lane][position];
          if (byte_out.data != value[position] || int'(byte_out.sid) != probe_sid[lane]
              || byte_out.last != (position == 2)) begin
            fail($sformatf("lane %0d normalized byte %0d is %02h sid %0d last %0d", lane, position,
                           byte_out.data, byte_out.sid, byte_out.last));
          end
        end
      end
      if (probe_in_reset[lane] && !release_isolated && first_edge[lane] > release_edge + READY_BOUND) begin
        fail($sformatf("first byte of lane %0d at edge %0d, %0d edges after pc_sw_rst_n rose",
                       lane, first_edge[lane], first_edge[lane] - release_edge));
      end
    end
  endtask

  // ONE TRIAL
  // A type-5 packet for the target lane sets tab_plain to write_plain. The
  // event's pin change is first sampled at edge k + offset, where k is the
  // edge at which the packet's last byte transfers. The other lanes are set
  // beforehand so that a disturbance of theirs shows in the closing probe.
  task automatic trial(int target, event_t kind, int offset, bit start_plain, bit write_plain, output bit drop);
    int sibling = target < 2 ? 1 - target : 5 - target;
    int start_edge;
    int end_edge;
    int event_edge;
    int stop_edge;
    bit idle_at_iso = 1'b1;
    bit reset_after = 1'b0;
    trial_count++;
    block_reset();

    // SETTINGS BEFORE THE PACKET
    if (kind != RELEASE) begin
      apply_control(sibling, 1'b0);
    end
    if (target >= 2) begin
      apply_control(1, 1'b0);
    end
    if (start_plain != tab_plain[target]) begin
      apply_control(target, start_plain);
    end
    if (kind == WAKE) begin
      wait_idle();
      next_iso = 1'b1;
      wait_cycles(2);
    end
    if (kind == RELEASE) begin
      next_sw_rst_n = 1'b0;
      wait_cycles(RESET_CYCLES);
      tab_plain[2] = 1'b1;
      tab_plain[3] = 1'b1;
      queue_probe(sibling);
    end

    // PACKET AND EVENT
    start_edge = edge_count;
    end_edge = start_edge + 5;
    event_edge = end_edge + offset;
    stop_edge = end_edge + PULSE_BOUND + 1;
    if (kind == SWITCHED_RESET || kind == BOTH) begin
      stop_edge = event_edge + RESET_CYCLES > stop_edge ? event_edge + RESET_CYCLES : stop_edge;
    end
    config_end_edge = -1;
    while (edge_count < stop_edge) begin
      int next_edge = edge_count + 2;
      if (next_edge == end_edge - 1) begin
        queue_control(target, write_plain);
      end
      if (next_edge == event_edge) begin
        case (kind)
          ISOLATE: next_iso = 1'b1;
          SWITCHED_RESET: next_sw_rst_n = 1'b0;
          BOTH: begin
            next_iso = 1'b1;
            next_sw_rst_n = 1'b0;
          end
          RELEASE: next_sw_rst_n = 1'b1;
          default: next_iso = 1'b0;
        endcase
      end
      if (kind == SWITCHED_RESET && target >= 2 && next_edge == event_edge + 3) begin
        queue_probe(sibling);
      end
      if ((kind == SWITCHED_RESET || kind == BOTH) && next_edge == event_edge + RESET_CYCLES) begin
        next_sw_rst_n = 1'b1;
      end
      cycle();
    end
    if (kind == RELEASE) begin
      next_sw_rst_n = 1'b1;
    end
    idle_at_iso = idle_at_rise;
    if (config_end_edge != end_edge) begin
      fail($sformatf("packet ended at edge %0d, planned %0d", config_end_edge, end_edge));
    end
    collect_pulse(end_edge, 1'b1, drop);
    if (pulse_single && !drop && target >= 2 && (kind == ISOLATE || kind == BOTH) && offset <= 0) begin
      fail($sformatf("lane %0d write made although isolated from edge %0d, before its packet ended",
                     target, event_edge));
    end
    if (pulse_single && drop && target < 2) begin
      fail($sformatf("write into always-on lane %0d dropped on %s", target, event_name(kind)));
    end
    if (pulse_single && !drop) begin
      tab_plain[target] = write_plain;
    end

    // BACK TO OPERATION
    // Isolation that met a pending write was raised with pc_sw_idle at 0,
    // which leaves the switched lanes' credits undefined, so they are reset
    // before use, two cycles after isolation at the earliest.
    if (kind == ISOLATE && !idle_at_iso) begin
      switched_reset();
      reset_after = 1'b1;
    end
    trial_reset = kind == ISOLATE && reset_after;
    if (kind == SWITCHED_RESET || kind == BOTH) begin
      reset_after = 1'b1;
    end
    if (reset_after) begin
      tab_plain[2] = 1'b1;
      tab_plain[3] = 1'b1;
    end
    next_iso = 1'b0;
    cycle();
    for (int lane = 0; lane < LANES; lane++) begin
      wait_ready(lane, (kind == SWITCHED_RESET || kind == RELEASE) ? READY_BOUND : WAKE_LIMIT, event_name(kind));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      queue_probe(lane);
    end
    check_probes();
  endtask

  // SWEEPS
  task automatic sweep(int target, event_t kind, bit start_plain, bit write_plain);
    bit drop;
    string line;
    string delays;
    bit done_seen = 1'b0;
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      trial(target, kind, offset, start_plain, write_plain, drop);
      sweep_drop[offset - FIRST_OFFSET] = drop;
      sweep_reset[offset - FIRST_OFFSET] = trial_reset;
      sweep_delay[offset - FIRST_OFFSET] = pulse_delay;
      // Isolation stays up through the pulse window, so a write made with an
      // earlier event must also be made with a later one.
      if (pulse_single && drop && done_seen && (kind == ISOLATE || kind == BOTH)) begin
        fail($sformatf("lane %0d write dropped at offset %0d after one was made at an earlier offset",
                       target, offset));
      end
      done_seen = done_seen | (pulse_single & !drop);
    end
    line = "";
    delays = "";
    for (int index = 0; index < OFFSETS; index++) begin
      line = {line, sweep_drop[index] ? (sweep_reset[index] ? "X" : "x") : (sweep_reset[index] ? "W" : "w")};
      delays = {delays, $sformatf("%h", sweep_delay[index][3:0])};
    end
    $display("- lane %0d, %s at k%0d to k+%0d, tab_plain %0d to %0d: %s, pulse at k+ %s", target,
             event_name(kind), FIRST_OFFSET, LAST_OFFSET, start_plain, write_plain, line, delays);
  endtask

  task automatic sweep_switched(event_t kind);
    for (int target = 2; target < LANES; target++) begin
      sweep(target, kind, 1'b1, 1'b0);
      if (kind != RELEASE) begin
        sweep(target, kind, 1'b0, 1'b1);
      end
    end
  endtask

  // A packet for a switched lane while the event holds over the whole pulse
  // window must be dropped, and isolation alone keeps the setting.
  task automatic held_cases();
    bit drop;
    for (int target = 2; target < LANES; target++) begin
      for (int start_plain = 0; start_plain < 2; start_plain++) begin
        trial(target, WAKE, PULSE_BOUND + 4, start_plain[0], ~start_plain[0], drop);
        if (pulse_single && !drop) begin
          fail($sformatf("lane %0d write made while isolated throughout", target));
        end
      end
      trial(target, RELEASE, PULSE_BOUND + 4, 1'b1, 1'b0, drop);
      if (pulse_single && !drop) begin
        fail($sformatf("lane %0d write made while in reset throughout", target));
      end
    end
  endtask

  // PLAIN VALUES
  // Lower-case letters pass normalization unchanged and set no flag, so a
  // value's own bytes are its normalized output.
  function automatic string plain_text(int lane, int value);
    string text = "";
    for (int position = 0; position < 3 + (lane + value) % 4; position++) begin
      text = $sformatf("%s%c", text, 8'("a" + (lane * 5 + value * 3 + position) % 26));
    end
    return text;
  endfunction

  function automatic void queue_value(int lane, int sid, string text);
    for (int position = 0; position < text.len(); position++) begin
      bit last = position == text.len() - 1;
      source[lane].push_back('{data: text[position], sid: 6'(sid), last: last, cfg: 1'b0});
      expected_nrm[lane].push_back('{data: text[position], sid: 6'(sid), last: last});
    end
    expected_sid[lane].push_back(sid);
  endfunction

  // Every queued value must come out exactly once and in order, on its own
  // lane and nowhere else.
  task automatic check_values();
    int expected = 0;
    int waited = 0;
    for (int lane = 0; lane < PORTS; lane++) begin
      expected += expected_sid[lane].size();
    end
    while (received_vrd.size() < expected && waited < VERDICT_LIMIT) begin
      cycle();
      waited++;
    end
    wait_cycles(SETTLE_CYCLES);

    for (int lane = 0; lane < PORTS; lane++) begin
      int sids [$];
      if (source[lane].size() > 0) begin
        fail($sformatf("lane %0d still holds %0d bytes that never transferred", lane, source[lane].size()));
      end

      // NORMALIZED BYTES
      if (received_nrm[lane].size() != expected_nrm[lane].size()) begin
        fail($sformatf("lane %0d gave %0d normalized bytes for %0d", lane, received_nrm[lane].size(),
                       expected_nrm[lane].size()));
      end
      for (int index = 0; index < received_nrm[lane].size() && index < expected_nrm[lane].size(); index++) begin
        normalized_t got = received_nrm[lane][index];
        normalized_t want = expected_nrm[lane][index];
        if (got != want) begin
          fail($sformatf("lane %0d normalized byte %0d is %02h sid %0d last %0d, expected %02h sid %0d last %0d",
                         lane, index, got.data, got.sid, got.last, want.data, want.sid, want.last));
          break;
        end
      end

      // VERDICTS
      foreach (received_vrd[index]) begin
        if (int'(received_vrd[index].lane) == lane) begin
          sids.push_back(int'(received_vrd[index].sid));
          if (received_vrd[index].flags != 3'b000) begin
            fail($sformatf("lane %0d stream %0d verdict flags %03b for a plain value", lane,
                           received_vrd[index].sid, received_vrd[index].flags));
          end
        end
      end
      if (sids.size() != expected_sid[lane].size()) begin
        fail($sformatf("lane %0d gave %0d verdicts for %0d values", lane, sids.size(), expected_sid[lane].size()));
      end
      for (int index = 0; index < sids.size() && index < expected_sid[lane].size(); index++) begin
        if (sids[index] != expected_sid[lane][index]) begin
          fail($sformatf("lane %0d verdict %0d is for stream %0d, expected stream %0d", lane, index, sids[index],
                         expected_sid[lane][index]));
          break;
        end
      end
    end
  endtask

  // LANE COUNT
  // The sweeps are written for lanes 2 and 3 as the switched pair.
  function automatic bit lanes_fit(bit fits, string need);
    if (!fits) begin
      fail($sformatf("%s needs %s, and this build has LANES = %0d", test_name, need, LANES));
    end
    return fits;
  endfunction

  // The decoder may hold a byte valid while the switched lanes are isolated
  // and ready is 0. Each byte must still be taken once, at its transfer.
  task automatic valid_isolated_cases();
    for (int hold = 1; hold <= 8; hold += 7) begin
      trial_count++;
      block_reset();
      next_iso = 1'b1;
      wait_cycles(2);
      for (int lane = SWITCHED_FIRST; lane < LANES; lane++) begin
        queue_probe(lane);
      end
      wait_cycles(hold);
      next_iso = 1'b0;
      check_probes();
    end

    // ONE BYTE HELD THROUGH ISOLATION
    trial_count++;
    block_reset();
    next_iso = 1'b1;
    wait_cycles(ISOLATED_CYCLES);
    for (int lane = SWITCHED_FIRST; lane < LANES; lane++) begin
      queue_value(lane, HELD_SID, "q");
    end
    wait_cycles(HELD_CYCLES);
    next_iso = 1'b0;
    check_values();
  endtask

  // Valid rises in the cycle in which pc_sw_iso falls. The isolation register
  // still holds ready at 0 in that cycle, and the byte may transfer only at a
  // later edge.
  task automatic valid_release_cases();
    for (int lane = SWITCHED_FIRST; lane < LANES; lane++) begin
      int release_edge_seen;
      trial_count++;
      block_reset();
      next_iso = 1'b1;
      wait_cycles(ISOLATED_CYCLES);
      if (pc_sw_idle !== 1'b1 || dec_ready[lane] !== 1'b0) begin
        fail($sformatf("lane %0d isolated %0d cycles with pc_sw_idle %b and dec%0d_ready %b", lane,
                       ISOLATED_CYCLES, pc_sw_idle, lane, dec_ready[lane]));
      end

      next_iso = 1'b0;
      queue_value(lane, HELD_SID, "q");
      cycle();
      release_edge_seen = edge_count + 1;
      if (dec_ready[lane] !== 1'b0) begin
        fail($sformatf("dec%0d_ready is already 1 in the cycle in which pc_sw_iso falls", lane));
      end
      check_values();
      $display("- lane %0d, valid from the cycle of edge %0d in which pc_sw_iso falls: transfer at edge %0d",
               lane, release_edge_seen, first_edge[lane]);
    end
  endtask

  // PACKET FOR AN ABSENT LANE
  // Values run on every present lane, and the packet opens inside lane 0's
  // third value. The ready and idle traces of the whole trial are kept.
  task automatic control_trial(logic [7:0] header, output bit drop);
    int opening;
    trial_count++;
    block_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int value = 0; value < TRAFFIC_VALUES; value++) begin
        queue_value(lane, (lane * 8 + value) % 64, plain_text(lane, value));
      end
    end
    opening = plain_text(0, 0).len() + plain_text(0, 1).len() + 1;
    source[0].insert(opening, '{data: 8'h00, sid: 6'd0, last: 1'b1, cfg: 1'b1});
    source[0].insert(opening, '{data: header, sid: 6'd0, last: 1'b0, cfg: 1'b1});

    config_end_edge = -1;
    trace_idle = "";
    for (int lane = 0; lane < PORTS; lane++) begin
      trace_ready[lane] = "";
    end
    repeat (TRACE_CYCLES) begin
      cycle();
      for (int lane = 0; lane < LANES; lane++) begin
        trace_ready[lane] = {trace_ready[lane], dec_ready[lane] === 1'b1 ? "1" : "0"};
      end
      trace_idle = {trace_idle, pc_sw_idle === 1'b1 ? "1" : "0"};
    end

    if (config_end_edge < 0) begin
      fail($sformatf("packet %02h 00 never transferred", header));
    end
    collect_pulse(config_end_edge, 1'b1, drop);
    check_values();

    // SETTINGS KEPT
    // The control byte asks for tab_plain = 0. A write that reached a present
    // lane would show in the control flag of its probe.
    for (int lane = 0; lane < LANES; lane++) begin
      received_nrm[lane].delete();
    end
    received_vrd.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      queue_probe(lane);
    end
    check_probes();
  endtask

  function automatic int zero_count(string trace);
    int count = 0;
    for (int index = 0; index < trace.len(); index++) begin
      count += int'(trace[index] == "0");
    end
    return count;
  endfunction

  function automatic int first_difference(string trace, string reference);
    for (int index = 0; index < trace.len() && index < reference.len(); index++) begin
      if (trace[index] != reference[index]) begin
        return index;
      end
    end
    return trace.len() == reference.len() ? -1 : trace.len();
  endfunction

  // The reference is the same traffic with a packet of unknown type, which is
  // dropped without a pause. The lane control packet must leave the same ready
  // and idle traces.
  task automatic absent_lane_cases();
    bit drop;
    string reference_ready [PORTS];
    string reference_idle;
    for (int absent = LANES; absent < PORTS; absent++) begin
      control_trial({4'd0, TYPE_UNKNOWN}, drop);
      if (!drop) begin
        fail("packet of unknown type applied");
      end
      reference_idle = trace_idle;
      for (int lane = 0; lane < LANES; lane++) begin
        reference_ready[lane] = trace_ready[lane];
        if (zero_count(trace_ready[lane]) > 0) begin
          fail($sformatf("dec%0d_ready 0 in %0d cycles with no write pending and no backpressure", lane,
                         zero_count(trace_ready[lane])));
        end
      end

      control_trial({2'd0, 2'(absent), TYPE_CONTROL}, drop);
      if (pulse_single && !drop) begin
        fail($sformatf("lane control packet for absent lane %0d answered with pe_cfg_done", absent));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int from = first_difference(trace_ready[lane], reference_ready[lane]);
        if (from >= 0) begin
          fail($sformatf("packet for absent lane %0d: dec%0d_ready 0 in %0d of %0d cycles against %0d, %s %0d",
                         absent, lane, zero_count(trace_ready[lane]), TRACE_CYCLES,
                         zero_count(reference_ready[lane]), "first change in cycle", from));
        end
      end
      if (first_difference(trace_idle, reference_idle) >= 0) begin
        fail($sformatf("packet for absent lane %0d: pc_sw_idle 0 in %0d of %0d cycles against %0d, %s %0d",
                       absent, zero_count(trace_idle), TRACE_CYCLES, zero_count(reference_idle),
                       "first change in cycle", first_difference(trace_idle, reference_idle)));
      end
      $display("- lane %0d absent: %s, dec0_ready 0 in %0d of %0d cycles", absent,
               !pulse_single ? "no single pulse" : $sformatf("%s pulse %0d edges after the last byte",
                                                             drop ? "drop" : "done", pulse_delay),
               zero_count(trace_ready[0]), TRACE_CYCLES);
    end
  endtask

  task automatic always_on_cases();
    bit drop;
    event_t kinds [3] = '{ISOLATE, SWITCHED_RESET, BOTH};
    for (int target = 0; target < 2; target++) begin
      foreach (kinds[index]) begin
        for (int offset = FIRST_OFFSET; offset <= 4; offset++) begin
          trial(target, kinds[index], offset, 1'b1, 1'b0, drop);
        end
      end
    end
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      dec_valid[lane] = 1'b0;
      dec_data[lane] = 8'h00;
      dec_sid[lane] = 6'd0;
      dec_last[lane] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "isolate": if (lanes_fit(LANES == 4, "LANES = 4")) sweep_switched(ISOLATE);
      "switched_reset": if (lanes_fit(LANES == 4, "LANES = 4")) sweep_switched(SWITCHED_RESET);
      "both": if (lanes_fit(LANES == 4, "LANES = 4")) sweep_switched(BOTH);
      "release": if (lanes_fit(LANES == 4, "LANES = 4")) sweep_switched(RELEASE);
      "wake": if (lanes_fit(LANES == 4, "LANES = 4")) sweep_switched(WAKE);
      "held": if (lanes_fit(LANES == 4, "LANES = 4")) held_cases();
      "always_on": if (lanes_fit(LANES == 4, "LANES = 4")) always_on_cases();
      "valid_isolated": valid_isolated_cases();
      "valid_release": valid_release_cases();
      "absent_lane": if (lanes_fit(LANES < PORTS, "an absent lane, LANES below 4")) absent_lane_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("- %s: %0d trials, %0d cycles", test_name, trial_count, edge_count);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, fail_count);
    end
    $finish;
  end

endmodule
