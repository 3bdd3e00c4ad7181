// Gate-level run of the top with the switched lanes unknown and isolated from reset.
`timescale 1ns / 10ps

module isolation_tb;

  localparam int RESET_CYCLES = 10;
  localparam int CYCLE_LIMIT = 12000;
  localparam int REPORT_LIMIT = 10;
  localparam int VALUES = 4;                  // per lane
  localparam int VALUE_BYTES = 8;
  localparam int ALWAYS_ON_CHAINS = 13;       // scan ports 13 to 15 carry the switched chains
  localparam int CHAIN_LIMIT = 1024;          // longest chain that the shift run can measure

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  dec_data [4];
  logic [5:0]  dec_sid [4];
  logic        dec_last [4];
  logic        dec_valid [4];
  wire         dec_ready [4];
  logic        dec0_cfg = 1'b0;
  wire  [7:0]  nrm_data [4];
  wire  [5:0]  nrm_sid [4];
  wire         nrm_last [4];
  wire         nrm_valid [4];
  wire  [63:0] pe_vrd_data;
  wire  [1:0]  pe_vrd_lane;
  wire  [5:0]  pe_vrd_sid;
  wire  [1:0]  pe_vrd_match;
  wire  [2:0]  pe_vrd_flags;
  wire         pe_vrd_valid;
  wire         pe_cfg_done;
  wire         pe_cfg_drop;
  wire         pc_sw_idle;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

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
    .pc_sw_iso(1'b1),
    .pc_sw_rst_n(1'b0),
    .pc_sw_idle(pc_sw_idle),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // OUTPUTS AS ONE VECTOR
  // The always-on scan outputs are left out: in operation they show the last
  // flop of each chain, which may be a data register that no reset clears.
  wire [255:0] outputs = {
    dec_ready[0], dec_ready[1], dec_ready[2], dec_ready[3],
    nrm_data[0], nrm_sid[0], nrm_last[0], nrm_valid[0],
    nrm_data[1], nrm_sid[1], nrm_last[1], nrm_valid[1],
    nrm_data[2], nrm_sid[2], nrm_last[2], nrm_valid[2],
    nrm_data[3], nrm_sid[3], nrm_last[3], nrm_valid[3],
    pe_vrd_data, pe_vrd_lane, pe_vrd_sid, pe_vrd_match, pe_vrd_flags, pe_vrd_valid,
    pe_cfg_done, pe_cfg_drop, pc_sw_idle, scan_out[15:13]
  };

  // EXPECTED TRAFFIC
  // Engine 0 of each lane matches "ab" anywhere, engine 1 matches "c"
  // anywhere. Class 1 is 'a', 2 is 'b', 3 is 'c' and every other byte is 0.
  logic [7:0]  value_in [2][VALUES][VALUE_BYTES];
  int          value_length [2][VALUES];
  logic [7:0]  value_out [2][VALUES][VALUE_BYTES];
  int          value_out_length [2][VALUES];
  logic [1:0]  value_match [2][VALUES];
  logic [2:0]  value_flags [2][VALUES];

  function automatic logic [31:0] record_of(int lane, int engine, int state);
    return {engine == 0 ? 16'hE0A0 : 16'hE1C0, 4'(lane), 12'(state)};
  endfunction

  task automatic define_value(int lane, int index, string text_in, string text_out, logic [1:0] match,
                              logic [2:0] flags);
    value_length[lane][index] = text_in.len();
    value_out_length[lane][index] = text_out.len();
    for (int position = 0; position < text_in.len(); position++) begin
      value_in[lane][index][position] = text_in[position];
    end
    for (int position = 0; position < text_out.len(); position++) begin
      value_out[lane][index][position] = text_out[position];
    end
    value_match[lane][index] = match;
    value_flags[lane][index] = flags;
  endtask

  initial begin
    define_value(0, 0, "Ab", "ab", 2'b01, 3'b000);
    define_value(0, 1, "c%61b", "cab", 2'b11, 3'b000);
    define_value(0, 2, "ba", "ba", 2'b00, 3'b000);
    define_value(0, 3, "%41%2", "a%", 2'b00, 3'b010);
    define_value(1, 0, "aab", "aab", 2'b01, 3'b000);
    define_value(1, 1, "CC", "cc", 2'b10, 3'b000);
    define_value(1, 2, "%0Ab", "\nb", 2'b00, 3'b001);
    define_value(1, 3, "a%%41", "aa", 2'b00, 3'b010);
  end

  // FAILURES
  int failures = 0;

  task automatic fail(string text);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("FAIL at %0t: %s", $time, text);
    end
  endtask

  // DRIVERS
  // Inputs change at the falling edge, and ready sampled there holds until
  // the next rising edge, so a transfer is seen without a race.
  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      dec_valid[lane] = 1'b0;
      dec_data[lane] = 8'h00;
      dec_sid[lane] = 6'd0;
      dec_last[lane] = 1'b0;
    end
  end

  task automatic send_byte(int lane, logic [7:0] data, logic [5:0] sid, logic last, logic cfg);
    logic ready_seen;
    dec_valid[lane] = 1'b1;
    dec_data[lane] = data;
    dec_sid[lane] = sid;
    dec_last[lane] = last;
    if (lane == 0) begin
      dec0_cfg = cfg;
    end
    do begin
      ready_seen = dec_ready[lane];
      @(negedge clk);
    end while (ready_seen !== 1'b1);
    dec_valid[lane] = 1'b0;
    dec0_cfg = 1'b0;
  endtask

  int packets_sent = 0;
  logic [7:0] packet [18];

  task automatic send_packet(int length);
    for (int position = 0; position < length; position++) begin
      send_byte(0, packet[position], 6'd0, position == length - 1, 1'b1);
    end
    packets_sent++;
  endtask

  task automatic load_tables();
    for (int value = 0; value < 256; value++) begin
      packet[0] = 8'h01;
      packet[1] = 8'(value);
      packet[2] = value == "a" ? 8'd1 : value == "b" ? 8'd2 : value == "c" ? 8'd3 : 8'd0;
      send_packet(3);
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int engine = 0; engine < 2; engine++) begin
        // bank rows of the reachable states, classes 0 to 15
        for (int state = 0; state < 3; state++) begin
          packet[0] = {1'b0, 1'(engine), 2'(lane), 4'd2};
          packet[1] = 8'(state);
          for (int class_index = 0; class_index < 16; class_index++) begin
            packet[2 + class_index] = 8'(next_state(engine, state, class_index));
          end
          send_packet(18);
        end
        for (int word = 0; word < 8; word++) begin
          packet[0] = {1'b0, 1'(engine), 2'(lane), 4'd3};
          packet[1] = 8'(word);
          packet[2] = word == 0 ? (engine == 0 ? 8'b0000_0100 : 8'b0000_0010) : 8'h00;
          packet[3] = 8'h00;
          packet[4] = 8'h00;
          packet[5] = 8'h00;
          send_packet(6);
        end
        for (int state = 0; state < 3; state++) begin
          packet[0] = {1'b0, 1'(engine), 2'(lane), 4'd4};
          packet[1] = 8'(state);
          {packet[5], packet[4], packet[3], packet[2]} = record_of(lane, engine, state);
          send_packet(6);
        end
      end
    end
  endtask

  function automatic int next_state(int engine, int state, int class_index);
    if (engine == 0) begin
      if (state == 2) return 2;
      if (class_index == 1) return 1;
      if (class_index == 2 && state == 1) return 2;
      return 0;
    end
    if (state == 1 || class_index == 3) return 1;
    return 0;
  endfunction

  task automatic send_values(int lane);
    for (int index = 0; index < VALUES; index++) begin
      for (int position = 0; position < value_length[lane][index]; position++) begin
        send_byte(lane, value_in[lane][index][position], 6'(10 * lane + index + 1),
                  position == value_length[lane][index] - 1, 1'b0);
      end
    end
  endtask

  // Lanes 2 and 3 offer a byte every cycle, which the clamped ready must refuse.
  always @(negedge clk) begin
    for (int lane = 2; lane < 4; lane++) begin
      dec_valid[lane] <= 1'b1;
      dec_data[lane] <= 8'($urandom);
      dec_sid[lane] <= 6'($urandom);
      dec_last[lane] <= 1'($urandom);
    end
  end

  // MONITORS
  // Every port's ready is held at 1, so each valid cycle is one transfer.
  bit checking = 1'b0;
  bit opened = 1'b0;
  int cycle = 0;
  int unknown_cycles = 0;
  int unknown_scan_cycles = 0;
  int normalized_seen [2] = '{0, 0};
  int normalized_value [2] = '{0, 0};
  int normalized_position [2] = '{0, 0};
  int verdicts_seen [2] = '{0, 0};
  int done_pulses = 0;
  int drop_pulses = 0;

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown(outputs)) begin
        unknown_cycles++;
        fail($sformatf("unknown outputs:%s", unknown_names()));
      end
      if ($isunknown(scan_out[12:0])) unknown_scan_cycles++;
      if (scan_out[15:13] !== 3'b000) fail("scan_out[15:13] is not 0");
      if (opened && pc_sw_idle !== 1'b1) fail("pc_sw_idle is not 1");
      if (dec_ready[2] !== 1'b0 || dec_ready[3] !== 1'b0) fail("dec2_ready or dec3_ready is not 0");
      if (nrm_valid[2] !== 1'b0 || nrm_valid[3] !== 1'b0) fail("pe2_nrm_valid or pe3_nrm_valid is not 0");
      if (pe_cfg_done === 1'b1) done_pulses++;
      if (pe_cfg_drop === 1'b1) begin
        drop_pulses++;
        fail("pe_cfg_drop pulse");
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (nrm_valid[lane] === 1'b1) check_normalized(lane);
      end
      if (pe_vrd_valid === 1'b1) check_verdict();
    end
    if (dec_ready[0] === 1'b1 && checking) opened = 1'b1;
  end

  function automatic string unknown_names();
    string names = "";
    for (int lane = 0; lane < 4; lane++) begin
      if ($isunknown(dec_ready[lane])) names = {names, $sformatf(" dec%0d_ready", lane)};
      if ($isunknown(nrm_valid[lane])) names = {names, $sformatf(" pe%0d_nrm_valid", lane)};
      if ($isunknown({nrm_data[lane], nrm_sid[lane], nrm_last[lane]})) names = {names, $sformatf(" pe%0d_nrm_data/sid/last", lane)};
    end
    if ($isunknown(pe_vrd_valid)) names = {names, " pe_vrd_valid"};
    if ($isunknown({pe_vrd_data, pe_vrd_lane, pe_vrd_sid, pe_vrd_match, pe_vrd_flags})) names = {names, " pe_vrd_data/lane/sid/match/flags"};
    if ($isunknown({pe_cfg_done, pe_cfg_drop})) names = {names, " pe_cfg_done/drop"};
    if ($isunknown(pc_sw_idle)) names = {names, " pc_sw_idle"};
    if ($isunknown(scan_out[15:13])) names = {names, $sformatf(" scan_out[15:13]=%b", scan_out[15:13])};
    return names;
  endfunction

  task automatic check_normalized(int lane);
    int index = normalized_value[lane];
    int position = normalized_position[lane];
    logic [7:0] expected;
    logic expected_last;
    if (index >= VALUES) begin
      fail($sformatf("lane %0d: normalized byte %h beyond the expected values", lane, nrm_data[lane]));
      return;
    end
    expected = value_out[lane][index][position];
    expected_last = position == value_out_length[lane][index] - 1;
    if (nrm_data[lane] !== expected || nrm_last[lane] !== expected_last || nrm_sid[lane] !== 6'(10 * lane + index + 1)) begin
      fail($sformatf("lane %0d value %0d byte %0d: got %h last %b sid %0d, expected %h last %b sid %0d", lane, index,
                     position, nrm_data[lane], nrm_last[lane], nrm_sid[lane], expected, expected_last,
                     10 * lane + index + 1));
    end
    normalized_seen[lane]++;
    if (expected_last) begin
      normalized_value[lane]++;
      normalized_position[lane] = 0;
    end else begin
      normalized_position[lane]++;
    end
  endtask

  task automatic check_verdict();
    int lane = pe_vrd_lane;
    int index;
    logic [63:0] expected_data;
    if (lane > 1) begin
      fail($sformatf("verdict from lane %0d", lane));
      return;
    end
    index = verdicts_seen[lane];
    if (index >= VALUES) begin
      fail($sformatf("lane %0d: verdict beyond the expected values", lane));
      return;
    end
    expected_data[31:0] = value_match[lane][index][0] ? record_of(lane, 0, 2) : 32'd0;
    expected_data[63:32] = value_match[lane][index][1] ? record_of(lane, 1, 1) : 32'd0;
    if (pe_vrd_sid !== 6'(10 * lane + index + 1) || pe_vrd_match !== value_match[lane][index]
        || pe_vrd_flags !== value_flags[lane][index] || pe_vrd_data !== expected_data) begin
      fail($sformatf("lane %0d value %0d verdict: sid %0d match %b flags %b data %h, expected match %b flags %b data %h",
                     lane, index, pe_vrd_sid, pe_vrd_match, pe_vrd_flags, pe_vrd_data, value_match[lane][index],
                     value_flags[lane][index], expected_data));
    end
    verdicts_seen[lane]++;
  endtask

  // SCAN SHIFT
  // Random bits go into every chain for two chain limits. The always-on chains
  // must flush to known values within the first and then show their input
  // delayed by their length, possibly inverted, while the switched chains stay
  // clamped to 0.
  bit shift_in [ALWAYS_ON_CHAINS][2 * CHAIN_LIMIT];
  logic shift_out [ALWAYS_ON_CHAINS][2 * CHAIN_LIMIT];
  int chain_length [ALWAYS_ON_CHAINS];
  int unknown_shift_bits = 0;

  task automatic shift_chains();
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int edge_index = 0; edge_index < 2 * CHAIN_LIMIT; edge_index++) begin
      // The top bit of each draw, since the low bits of Icarus's generator repeat too soon.
      for (int chain = 0; chain < 16; chain++) scan_in[chain] = 1'($urandom >> 31);
      for (int chain = 0; chain < ALWAYS_ON_CHAINS; chain++) shift_in[chain][edge_index] = scan_in[chain];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < ALWAYS_ON_CHAINS; chain++) shift_out[chain][edge_index] = scan_out[chain];
      if (scan_out[15:13] !== 3'b000) fail($sformatf("scan_out[15:13] is %b in shift", scan_out[15:13]));
      if (dec_ready[2] !== 1'b0 || dec_ready[3] !== 1'b0) fail("dec2_ready or dec3_ready is not 0 in shift");
      if (edge_index >= CHAIN_LIMIT && $isunknown(scan_out[12:0])) begin
        unknown_shift_bits++;
        fail($sformatf("always-on scan_out[12:0] is %b after %0d shift edges", scan_out[12:0], edge_index + 1));
      end
    end
    scan_en = 1'b0;
    scan_mode = 1'b0;
    for (int chain = 0; chain < ALWAYS_ON_CHAINS; chain++) begin
      chain_length[chain] = measure_chain(chain);
      if (chain_length[chain] == 0) fail($sformatf("chain %0d does not shift its input to scan_out[%0d]", chain, chain));
    end
  endtask

  // After edge k the output shows the bit driven before edge k - length + 1.
  function automatic bit chain_matches(int chain, int length, bit inverted);
    for (int edge_index = CHAIN_LIMIT; edge_index < 2 * CHAIN_LIMIT; edge_index++) begin
      if (shift_out[chain][edge_index] !== (shift_in[chain][edge_index - length + 1] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int measure_chain(int chain);
    for (int length = 1; length <= CHAIN_LIMIT; length++) begin
      if (chain_matches(chain, length, 1'b0) || chain_matches(chain, length, 1'b1)) return length;
    end
    return 0;
  endfunction

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;

    load_tables();
    repeat (20) @(negedge clk);
    if (done_pulses != packets_sent) fail($sformatf("%0d done pulses for %0d packets", done_pulses, packets_sent));

    fork
      send_values(0);
      send_values(1);
    join
    repeat (40) @(negedge clk);

    for (int lane = 0; lane < 2; lane++) begin
      if (normalized_value[lane] != VALUES || verdicts_seen[lane] != VALUES) begin
        fail($sformatf("lane %0d: %0d of %0d values normalized, %0d verdicts", lane, normalized_value[lane], VALUES,
                       verdicts_seen[lane]));
      end
    end
    if (!opened) fail("dec0_ready never rose");
    checking = 1'b0;
    shift_chains();
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE packets %0d", packets_sent);
    $display("FIGURE normalized_bytes %0d", normalized_seen[0] + normalized_seen[1]);
    $display("FIGURE verdicts %0d", verdicts_seen[0] + verdicts_seen[1]);
    $display("FIGURE unknown_output_cycles %0d", unknown_cycles);
    $display("FIGURE unknown_always_on_scan_out_cycles %0d", unknown_scan_cycles);
    $display("FIGURE unknown_shift_cycles %0d", unknown_shift_bits);
    for (int chain = 0; chain < ALWAYS_ON_CHAINS; chain++) begin
      $display("FIGURE chain_%0d_length %0d", chain, chain_length[chain]);
    end
    $display("FIGURE failures %0d", failures);
    if (failures == 0) begin
      $display("ISOLATION PASS");
    end else begin
      $display("ISOLATION FAIL");
    end
    $finish;
  end

  initial begin
    repeat (CYCLE_LIMIT) @(negedge clk);
    fail("watchdog");
    $display("ISOLATION FAIL");
    $finish;
  end

endmodule
