`timescale 1ns / 1ps

module hvn_tb;

  // SIZES
  localparam int LANES = 4;
  localparam int STREAMS = 64;
  localparam int VALUE_MAX = 128;
  localparam int HISTORY = 4096;
  localparam int CYCLE_LIMIT = 40000;
  localparam int FAIL_LIMIT = 20;
  localparam int RESET_CYCLES = 8;
  localparam int LATENCY_BOUND = 10;
  localparam int VERDICT_LATENCY = 7;
  localparam int NORMALIZED_LATENCY = 4;
  localparam int NRM_QUEUE = 16;
  localparam int PULSE_BOUND = 16;
  localparam string REFERENCE_FILE = "tests/cases/normalize.memh";
  localparam int REFERENCE_BYTES = 65536;
  localparam int SCAN_PORTS = 16;
  localparam int SWITCHED_SCAN_FIRST = 13;     // scan ports 13 to 15 carry the switched chains

  // TYPES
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
    logic optional;
    logic [31:0] input_edge;
  } normalized_t;

  typedef struct packed {
    logic [63:0] data;
    logic [5:0] sid;
    logic [1:0] match;
    logic [2:0] flags;
    logic optional;
    logic [31:0] last_edge;
  } verdict_t;

  typedef struct packed {
    logic drop;
    logic [7:0] header;
    logic [31:0] number;
    logic [31:0] end_edge;
  } pulse_t;

  typedef struct packed {
    logic [1:0] escape;   // 0 none, 1 percent seen, 2 percent and one digit
    logic [7:0] digit;
    logic [2:0] flags;    // control, bad escape, double escape
  } escape_state_t;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [7:0] dec_data [LANES];
  logic [5:0] dec_sid [LANES];
  logic dec_last [LANES];
  logic dec_valid [LANES];
  logic dec_ready [LANES];
  logic dec0_cfg;
  logic [7:0] nrm_data [LANES];
  logic [5:0] nrm_sid [LANES];
  logic nrm_last [LANES];
  logic nrm_valid [LANES];
  logic nrm_ready [LANES];
  logic [63:0] pe_vrd_data;
  logic [1:0] pe_vrd_lane;
  logic [5:0] pe_vrd_sid;
  logic [1:0] pe_vrd_match;
  logic [2:0] pe_vrd_flags;
  logic pe_vrd_valid;
  logic pe_vrd_ready;
  logic pe_cfg_done;
  logic pe_cfg_drop;
  logic pc_sw_iso;
  logic pc_sw_rst_n;
  logic pc_sw_idle;
  logic scan_en;
  logic scan_mode;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;

  hvn_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .dec0_data(dec_data[0]),
    .dec0_sid(dec_sid[0]),
    .dec0_last(dec_last[0]),
    .dec0_valid(dec_valid[0]),
    .dec0_ready(dec_ready[0]),
    .dec0_cfg(dec0_cfg),
    .dec1_data(dec_data[1]),
    .dec1_sid(dec_sid[1]),
    .dec1_last(dec_last[1]),
    .dec1_valid(dec_valid[1]),
    .dec1_ready(dec_ready[1]),
    .dec2_data(dec_data[2]),
    .dec2_sid(dec_sid[2]),
    .dec2_last(dec_last[2]),
    .dec2_valid(dec_valid[2]),
    .dec2_ready(dec_ready[2]),
    .dec3_data(dec_data[3]),
    .dec3_sid(dec_sid[3]),
    .dec3_last(dec_last[3]),
    .dec3_valid(dec_valid[3]),
    .dec3_ready(dec_ready[3]),
    .pe0_nrm_data(nrm_data[0]),
    .pe0_nrm_sid(nrm_sid[0]),
    .pe0_nrm_last(nrm_last[0]),
    .pe0_nrm_valid(nrm_valid[0]),
    .pe0_nrm_ready(nrm_ready[0]),
    .pe1_nrm_data(nrm_data[1]),
    .pe1_nrm_sid(nrm_sid[1]),
    .pe1_nrm_last(nrm_last[1]),
    .pe1_nrm_valid(nrm_valid[1]),
    .pe1_nrm_ready(nrm_ready[1]),
    .pe2_nrm_data(nrm_data[2]),
    .pe2_nrm_sid(nrm_sid[2]),
    .pe2_nrm_last(nrm_last[2]),
    .pe2_nrm_valid(nrm_valid[2]),
    .pe2_nrm_ready(nrm_ready[2]),
    .pe3_nrm_data(nrm_data[3]),
    .pe3_nrm_sid(nrm_sid[3]),
    .pe3_nrm_last(nrm_last[3]),
    .pe3_nrm_valid(nrm_valid[3]),
    .pe3_nrm_ready(nrm_ready[3]),
    .pe_vrd_data(pe_vrd_data),
    .pe_vrd_lane(pe_vrd_lane),
    .pe_vrd_sid(pe_vrd_sid),
    .pe_vrd_match(pe_vrd_match),
    .pe_vrd_flags(pe_vrd_flags),
    .pe_vrd_valid(pe_vrd_valid),
    .pe_vrd_ready(pe_vrd_ready),
    .pe_cfg_done(pe_cfg_done),
    .pe_cfg_drop(pe_cfg_drop),
    .pc_sw_iso(pc_sw_iso),
    .pc_sw_rst_n(pc_sw_rst_n),
    .pc_sw_idle(pc_sw_idle),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  real period_ns = 0.8;
  int edge_count = 0;
  int cycle_limit = CYCLE_LIMIT;
  int fail_count = 0;
  bit reset_seen = 1'b0;
  bit [31:0] random_state = 32'h1;
  logic [4:0] class_mask = 5'h00;

  // MODEL TABLES
  logic [4:0] map_class [256];
  bit map_known [256];
  logic [7:0] next_state [LANES][2][256][32];
  bit next_known [LANES][2][256][32];
  bit accept_flag [LANES][2][256];
  bit accept_known [LANES][2][256];
  logic [31:0] record_word [LANES][2][256];
  bit record_known [LANES][2][256];

  // FULL-SIZE TABLES
  logic [7:0] class_member [32][$];     // bytes that a plain input byte normalizes to, by class
  logic [7:0] directed_bytes [LANES][$];
  int directed_length [LANES][$];
  bit final_seen [LANES][2][256];

  // MODEL STREAMS
  escape_state_t stream_escape [LANES][STREAMS];
  logic [7:0] stream_state [LANES][STREAMS][2];
  bit stream_open [LANES][STREAMS];
  bit lane_tab_plain [LANES];

  // EXPECTED OUTPUTS
  normalized_t expected_nrm [LANES][$];
  verdict_t expected_vrd [LANES][$];
  pulse_t expected_pulse [$];
  logic [7:0] packet_bytes [$];
  logic [7:0] packet_build [$];
  int packet_number = 0;
  int force_drop = 0;

  // SOURCES
  source_t source [LANES][$];
  source_t config_queue [$];
  bit shown [LANES];
  bit shown_config = 1'b0;

  // DRIVE SETTINGS
  int valid_pct [LANES];
  int nrm_ready_pct [LANES];
  int vrd_ready_pct = 100;
  int config_mix_pct = 100;
  int config_wait_lane = -1;           // lane 0 holds a packet's last byte while this lane is not ready
  logic next_rst_n = 1'b0;
  logic next_sw_rst_n = 1'b0;
  logic next_iso = 1'b0;
  logic next_scan_mode = 1'b0;

  // GENERATOR SETTINGS
  bit gen_on [LANES];
  bit gen_finish [LANES];
  int switch_mode [LANES];   // 0 runs, 1 round robin single bytes, 2 random single bytes
  int stream_count [LANES];
  int run_min [LANES];
  int run_max [LANES];
  int length_min [LANES];
  int length_max [LANES];
  int escape_pct [LANES];
  int bad_pct [LANES];
  int control_pct [LANES];
  int lane_variant [LANES];
  bit enforce_contract = 1'b0;
  bit extra_char_on = 1'b0;
  localparam logic [7:0] EXTRA_CHAR = 8'h7e;

  // GENERATOR STATE
  logic [7:0] value_bytes [LANES][STREAMS][VALUE_MAX];
  int value_length [LANES][STREAMS];
  int value_position [LANES][STREAMS];
  int current_stream [LANES];
  int run_left [LANES];
  int round_robin [LANES];

  // MEASUREMENTS
  int contract_excess = 0;
  int contract_worst = -1;
  bit ready_history [LANES][HISTORY];
  int value_bytes_in = 0;
  int verdicts_out = 0;
  int vrd_latency_max = 0;
  int nrm_latency_max = 0;
  int last_vrd_latency = 0;
  int last_nrm_latency = 0;
  int done_count = 0;
  int drop_count = 0;
  int idle_busy_run = 0;
  int boundary_bytes = 0;              // lane writes whose lane took a value byte at the edge after the packet
  int boundary_open = 0;               // lane writes made while a value of their lane was open

  // CHECK SWITCHES
  bit check_nrm_latency = 1'b0;
  bit check_vrd_latency = 1'b0;
  bit check_single_drop = 1'b0;
  bit watch_ready [LANES];
  string watch_reason = "";
  int pause_check_edge = -1;
  int pause_lane = 0;
  int sw_second_edge = -1;
  bit sw_abandon = 1'b0;
  bit second_edge_nrm_free [LANES];    // the port could load a new byte at the second edge, and one was owed
  bit second_edge_vrd_free;
  int iso_effect_edge = -1;
  bit iso_from_idle = 1'b0;
  bit prev_valid [LANES + 1];
  bit prev_ready [LANES + 1];
  logic [79:0] prev_payload [LANES + 1];
  bit prev_rst_n = 1'b0;
  bit prev_dec_ready [LANES];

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

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  // FAILURES
  function automatic void fail(string message);
    fail_count++;
    $display("BENCH FAIL %s edge %0d: %s", test_name, edge_count + 1, message);
    if (fail_count >= FAIL_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, fail_count);
      $finish;
    end
  endfunction

  // TABLE CONTENT LOADED BY THE BENCH
  // Each run inverts different class bits, so that across the runs every bit of every entry is
  // loaded both ways.
  function automatic logic [4:0] class_of(logic [7:0] value);
    int mixed = int'(value) * 11 + int'(value[7:4]) * 7 + int'(value[7]) * 3;
    return mixed[4:0] ^ class_mask;
  endfunction

  function automatic logic [7:0] pattern_char(int lane, int variant, int position);
    logic [7:0] first [LANES] = '{"e", "a", "o", "i"};
    logic [7:0] second [LANES] = '{"s", "t", "n", "d"};
    if ((variant == 0) == (position == 0)) begin
      return first[lane];
    end
    return second[lane];
  endfunction

  // Index 0 is the start state. Every return to the start goes to a copy of it with a non-zero
  // number instead, so that a bank or mux fault that ORs in a zero entry changes the outcome.
  function automatic int state_count(int engine);
    return engine == 0 ? 4 : 5;
  endfunction

  // The run's own offset moves the states between accept words, so that over the runs an accepting
  // state stands in every word of every engine.
  function automatic logic [7:0] state_number(int lane, int engine, int index, int variant);
    int spread = (index * 'h6b) ^ (lane * 'h25) ^ (engine * 'h91) ^ (variant * 'h3c) ^ 'h40 ^ (int'(class_mask[2:0]) << 5);
    if (index == 0) begin
      return 8'h00;
    end
    return spread[7:0];
  endfunction

  // Counting depends on every class bit, so that a wrong bit in any class map entry shows.
  function automatic bit counted_class(int lane, int variant, logic [4:0] class_value);
    return ^class_value ^ lane[0] ^ variant[0];
  endfunction

  function automatic int automaton_next(int lane, int engine, int variant, int index, logic [4:0] class_value);
    logic [4:0] first = class_of(pattern_char(lane, variant, 0));
    logic [4:0] second = class_of(pattern_char(lane, variant, 1));
    int count = index % 4;
    if (engine == 1) begin
      count = counted_class(lane, variant, class_value) ? (count + 1) % 4 : count;
      return count == 0 ? 4 : count;
    end
    if (index == 2) begin
      return 2;
    end
    if (index == 1 && class_value == second) begin
      return 2;
    end
    return class_value == first ? 1 : 3;
  endfunction

  function automatic bit automaton_accept(int engine, int index);
    return engine == 0 ? index == 2 : index % 2 == 1;
  endfunction

  function automatic logic [31:0] automaton_record(int lane, int engine, int variant, int index);
    logic [31:0] word = 32'h9e37_79b9 * (32'(lane) * 8 + 32'(engine) * 4 + 32'(index) + 1) + 32'(variant) * 32'h5bd1_e995;
    return word ^ (word >> 15);
  endfunction

  // PACKETS
  function automatic void queue_packet();
    for (int i = 0; i < packet_build.size(); i++) begin
      config_queue.push_back('{data: packet_build[i], sid: 6'(pick(0, 63)), last: i == packet_build.size() - 1, cfg: 1'b1});
    end
    packet_build.delete();
  endfunction

  function automatic void queue_class_entry(logic [7:0] value, logic [4:0] class_value);
    packet_build = '{8'h01, value, {3'b000, class_value}};
    queue_packet();
  endfunction

  function automatic void queue_bank_row(int lane, int engine, int bank, logic [7:0] state, logic [7:0] entries [16]);
    packet_build = '{{1'(bank), 1'(engine), 2'(lane), 4'h2}, state};
    for (int j = 0; j < 16; j++) begin
      packet_build.push_back(entries[j]);
    end
    queue_packet();
  endfunction

  function automatic void queue_accept_word(int lane, int engine, int word, logic [31:0] flags);
    packet_build = '{{1'b0, 1'(engine), 2'(lane), 4'h3}, 8'(word), flags[7:0], flags[15:8], flags[23:16], flags[31:24]};
    queue_packet();
  endfunction

  function automatic void queue_record(int lane, int engine, logic [7:0] state, logic [31:0] record);
    packet_build = '{{1'b0, 1'(engine), 2'(lane), 4'h4}, state, record[7:0], record[15:8], record[23:16], record[31:24]};
    queue_packet();
  endfunction

  function automatic void queue_class_map();
    for (int value = 0; value < 256; value++) begin
      queue_class_entry(8'(value), class_of(8'(value)));
    end
  endfunction

  function automatic void queue_lane_tables(int lane, int variant);
    logic [7:0] entries [16];
    logic [31:0] flags;
    logic [7:0] state;
    bit used [256];
    int free_word;
    bit holds;
    for (int engine = 0; engine < 2; engine++) begin
      used = '{default: 1'b0};
      for (int index = 0; index < state_count(engine); index++) begin
        state = state_number(lane, engine, index, variant);
        if (used[state]) begin
          fail($sformatf("bench: lane %0d engine %0d variant %0d gives two states the number %02h", lane, engine, variant, state));
        end
        used[state] = 1'b1;
      end
    end
    for (int engine = 0; engine < 2; engine++) begin
      for (int index = 0; index < state_count(engine); index++) begin
        for (int bank = 0; bank < 2; bank++) begin
          for (int j = 0; j < 16; j++) begin
            entries[j] = state_number(lane, engine, automaton_next(lane, engine, variant, index, 5'(16 * bank + j)), variant);
          end
          queue_bank_row(lane, engine, bank, state_number(lane, engine, index, variant), entries);
        end
      end
      for (int word = 0; word < 8; word++) begin
        flags = '0;
        for (int index = 0; index < state_count(engine); index++) begin
          state = state_number(lane, engine, index, variant);
          if (automaton_accept(engine, index) && int'(state[7:5]) == word) begin
            flags[state[4:0]] = 1'b1;
          end
        end
        queue_accept_word(lane, engine, word, flags);
      end
      for (int index = 0; index < state_count(engine); index++) begin
        if (automaton_accept(engine, index)) begin
          queue_record(lane, engine, state_number(lane, engine, index, variant), automaton_record(lane, engine, variant, index));
        end
      end

      // Rewrite a word that holds no accepting state last, so that a write reaching another
      // word than its own shows in the flags of an accepting state.
      free_word = 0;
      for (int word = 0; word < 8; word++) begin
        holds = 1'b0;
        for (int index = 0; index < state_count(engine); index++) begin
          state = state_number(lane, engine, index, variant);
          holds |= automaton_accept(engine, index) && int'(state[7:5]) == word;
        end
        if (!holds) begin
          free_word = word;
        end
      end
      queue_accept_word(lane, engine, free_word, 32'd0);
    end
  endfunction

  // FULL-SIZE TABLES
  // Every class holds seven or eight bytes that can leave the normalizer, so that every class
  // can be reached by plain input bytes. Upper-case letters are folded before the lookup, and
  // their entries get any class.
  function automatic void queue_full_tables();
    logic [7:0] order [$];
    logic [7:0] entries [16];
    logic [7:0] swap;
    int other;
    for (int value = 0; value < 256; value++) begin
      if (!(value >= "A" && value <= "Z")) begin
        order.push_back(8'(value));
      end
    end
    for (int i = order.size() - 1; i > 0; i--) begin
      other = pick(0, i);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    foreach (order[i]) begin
      queue_class_entry(order[i], 5'(i % 32));
    end
    for (int value = "A"; value <= "Z"; value++) begin
      queue_class_entry(8'(value), 5'(pick(0, 31)));
    end

    for (int lane = 0; lane < LANES; lane++) begin
      for (int engine = 0; engine < 2; engine++) begin
        for (int state = 0; state < 256; state++) begin
          for (int bank = 0; bank < 2; bank++) begin
            foreach (entries[j]) begin
              entries[j] = 8'(random_word());
            end
            queue_bank_row(lane, engine, bank, 8'(state), entries);
          end
        end
        for (int word = 0; word < 8; word++) begin
          queue_accept_word(lane, engine, word, random_word());
        end
        for (int state = 0; state < 256; state++) begin
          queue_record(lane, engine, 8'(state), random_word());
        end
      end
    end
  endfunction

  function automatic void collect_class_members();
    for (int class_value = 0; class_value < 32; class_value++) begin
      class_member[class_value].delete();
    end
    for (int value = 0; value < 256; value++) begin
      if (!(value >= "A" && value <= "Z") && value != "%" && map_known[value]) begin
        class_member[map_class[value]].push_back(8'(value));
      end
    end
    for (int class_value = 0; class_value < 32; class_value++) begin
      if (class_member[class_value].size() == 0) begin
        fail($sformatf("bench: no plain byte has class %0d", class_value));
      end
    end
  endfunction

  function automatic logic [7:0] member_of(logic [4:0] class_value);
    int count = class_member[class_value].size();
    return count == 0 ? 8'h61 : class_member[class_value][pick(0, count - 1)];
  endfunction

  // Breadth-first search over one engine's next-state table.
  function automatic bit find_path(int lane, int engine, logic [7:0] from, logic [7:0] target, output logic [4:0] path [$]);
    int parent [256];
    logic [4:0] via [256];
    int frontier [$];
    int state;
    int next;
    path.delete();
    foreach (parent[s]) begin
      parent[s] = -1;
    end
    parent[from] = int'(from);
    frontier.push_back(int'(from));
    while (frontier.size() > 0 && parent[target] < 0) begin
      state = frontier.pop_front();
      for (int class_value = 0; class_value < 32; class_value++) begin
        next = int'(next_state[lane][engine][state][class_value]);
        if (parent[next] < 0) begin
          parent[next] = state;
          via[next] = 5'(class_value);
          frontier.push_back(next);
        end
      end
    end
    if (parent[target] < 0) begin
      return 1'b0;
    end
    state = int'(target);
    while (state != int'(from)) begin
      path.push_front(via[state]);
      state = parent[state];
    end
    return 1'b1;
  endfunction

  // A value that leaves the given engine in the target state: a short random walk, then the
  // shortest path from where the walk ended. Some bytes go as escapes.
  function automatic void queue_directed_value(int lane, int engine, logic [7:0] target);
    logic [7:0] normalized [$];
    logic [4:0] path [$];
    logic [4:0] class_value;
    logic [7:0] state = 8'h00;
    int walk = pick(0, 6);
    int length = 0;
    for (int i = 0; i < walk || (i == 0 && state == target); i++) begin
      class_value = 5'(pick(0, 31));
      normalized.push_back(member_of(class_value));
      state = next_state[lane][engine][state][class_value];
    end
    if (!find_path(lane, engine, state, target, path)) begin
      fail($sformatf("bench: state %02h of lane %0d engine %0d cannot be reached", target, lane, engine));
      return;
    end
    foreach (path[i]) begin
      normalized.push_back(member_of(path[i]));
    end
    foreach (normalized[i]) begin
      if (chance(15)) begin
        directed_bytes[lane].push_back("%");
        directed_bytes[lane].push_back(hex_char(normalized[i][7:4]));
        directed_bytes[lane].push_back(hex_char(normalized[i][3:0]));
        length += 3;
      end else begin
        directed_bytes[lane].push_back(normalized[i]);
        length++;
      end
    end
    directed_length[lane].push_back(length);
  endfunction

  // NORMALIZER MODEL
  localparam logic [7:0] TAB = 8'h09;

  function automatic bit is_hex(logic [7:0] value);
    return (value >= "0" && value <= "9") || (value >= "a" && value <= "f") || (value >= "A" && value <= "F");
  endfunction

  function automatic logic [3:0] hex_value(logic [7:0] value);
    if (value <= "9") begin
      return 4'(value - "0");
    end
    if (value >= "a") begin
      return 4'(value - 8'h57);
    end
    return 4'(value - 8'h37);
  endfunction

  function automatic logic [7:0] fold(logic [7:0] value);
    return (value >= "A" && value <= "Z") ? value + 8'd32 : value;
  endfunction

  function automatic escape_state_t normalize_step(escape_state_t state, logic [7:0] in_byte, bit last,
                                                   output bit emit, output logic [7:0] out_byte,
                                                   input bit tab_plain = 1'b1);
    escape_state_t next = state;
    logic [7:0] decoded;
    bit again = 1'b1;
    emit = 1'b0;
    out_byte = 8'h00;
    while (again) begin
      again = 1'b0;
      case (next.escape)
        2'd0: begin
          if (in_byte == "%") begin
            next.escape = 2'd1;
          end else begin
            emit = 1'b1;
            out_byte = fold(in_byte);
            // a plain tab is no control byte while the lane's rule is on, a decoded one always is
            if ((in_byte < 8'h20 && !(in_byte == TAB && tab_plain)) || in_byte == 8'h7f) next.flags[0] = 1'b1;
          end
        end
        2'd1: begin
          if (is_hex(in_byte)) begin
            next.escape = 2'd2;
            next.digit = in_byte;
          end else begin
            next.flags[1] = 1'b1;
            next.escape = 2'd0;
            again = 1'b1;
          end
        end
        default: begin
          if (is_hex(in_byte)) begin
            decoded = {hex_value(next.digit), hex_value(in_byte)};
            next.escape = 2'd0;
            emit = 1'b1;
            out_byte = fold(decoded);
            if (decoded < 8'h20 || decoded == 8'h7f) next.flags[0] = 1'b1;
            if (decoded == "%") next.flags[2] = 1'b1;
          end else begin
            next.flags[1] = 1'b1;
            next.escape = 2'd0;
            again = 1'b1;
          end
        end
      endcase
    end
    if (last && next.escape != 2'd0) begin
      emit = 1'b1;
      out_byte = "%";
      next.flags[1] = 1'b1;
      next.escape = 2'd0;
    end
    return next;
  endfunction

  // ENGINE MODEL
  function automatic logic [7:0] engine_step(int lane, int engine, logic [7:0] state, logic [7:0] value);
    logic [4:0] class_value = map_class[value];
    if (!map_known[value]) begin
      fail($sformatf("bench: class of byte %02h used before it was loaded", value));
    end
    if (!next_known[lane][engine][state][class_value]) begin
      fail($sformatf("bench: lane %0d engine %0d state %02h class %0d used before it was loaded", lane, engine, state, class_value));
    end
    return next_state[lane][engine][state][class_value];
  endfunction

  function automatic verdict_t make_verdict(int lane, int sid, logic [2:0] flags, int now, bit optional);
    verdict_t verdict;
    logic [7:0] final_state;
    verdict.data = '0;
    verdict.sid = 6'(sid);
    verdict.flags = flags;
    verdict.optional = optional;
    verdict.last_edge = 32'(now);
    for (int engine = 0; engine < 2; engine++) begin
      final_state = stream_state[lane][sid][engine];
      if (!accept_known[lane][engine][final_state]) begin
        fail($sformatf("bench: accept flag of lane %0d engine %0d state %02h used before it was loaded", lane, engine, final_state));
      end
      verdict.match[engine] = accept_flag[lane][engine][final_state];
      if (verdict.match[engine]) begin
        if (!record_known[lane][engine][final_state]) begin
          fail($sformatf("bench: record of lane %0d engine %0d state %02h used before it was loaded", lane, engine, final_state));
        end
        verdict.data[32 * engine +: 32] = record_word[lane][engine][final_state];
      end
    end
    return verdict;
  endfunction

  function automatic void clear_stream(int lane, int sid);
    stream_escape[lane][sid] = '0;
    stream_state[lane][sid][0] = 8'h00;
    stream_state[lane][sid][1] = 8'h00;
    stream_open[lane][sid] = 1'b0;
  endfunction

  function automatic int closed_stream(int lane);
    for (int sid = 0; sid < STREAMS; sid++) begin
      if (!stream_open[lane][sid]) begin
        return sid;
      end
    end
    fail($sformatf("bench: no closed stream on lane %0d", lane));
    return 0;
  endfunction

  function automatic int open_values(int lane);
    int count = 0;
    for (int sid = 0; sid < STREAMS; sid++) begin
      count += int'(stream_open[lane][sid]);
    end
    return count;
  endfunction

  // CONFIGURATION MODEL
  // A lane still takes one byte at the edge after a table packet's last byte, with the old
  // tables, so a table write enters the model one edge after the packet ends. A class map entry
  // applies to bytes of the packet's own last edge, which lanes 1 to 3 take after lane 0 here.
  logic [7:0] deferred_bytes [$];
  int deferred_edge = -1;
  int packet_end_edge = -1;

  function automatic void apply_packet(logic [7:0] bytes [$]);
    int kind = int'(bytes[0][3:0]);
    int lane = int'(bytes[0][5:4]);
    int engine = int'(bytes[0][6]);
    int bank = int'(bytes[0][7]);
    logic [7:0] state = bytes[1];
    case (kind)
      1: begin
        map_class[bytes[1]] = bytes[2][4:0];
        map_known[bytes[1]] = 1'b1;
      end
      2: begin
        for (int j = 0; j < 16; j++) begin
          next_state[lane][engine][state][16 * bank + j] = bytes[2 + j];
          next_known[lane][engine][state][16 * bank + j] = 1'b1;
        end
      end
      3: begin
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 8; j++) begin
            accept_flag[lane][engine][32 * int'(state) + 8 * i + j] = bytes[2 + i][j];
            accept_known[lane][engine][32 * int'(state) + 8 * i + j] = 1'b1;
          end
        end
      end
      5: lane_tab_plain[lane] = bytes[1][0];
      default: begin
        record_word[lane][engine][state] = {bytes[5], bytes[4], bytes[3], bytes[2]};
        record_known[lane][engine][state] = 1'b1;
      end
    endcase
  endfunction

  function automatic void config_byte(logic [7:0] value, bit last, int now);
    logic [7:0] header;
    int kind;
    int lane;
    int length;
    bit good;
    bit drop;
    packet_bytes.push_back(value);
    if (!last) begin
      return;
    end
    header = packet_bytes[0];
    kind = int'(header[3:0]);
    lane = int'(header[5:4]);
    case (kind)
      1: length = 3;
      2: length = 18;
      3: length = 6;
      4: length = 6;
      5: length = 2;
      default: length = 0;
    endcase
    good = length != 0 && packet_bytes.size() == length;
    if (good) begin
      case (kind)
        1: good = header[7:4] == 4'h0 && packet_bytes[2][7:5] == 3'b000;
        3: good = header[7] == 1'b0 && packet_bytes[1][7:3] == 5'b00000;
        4: good = header[7] == 1'b0;
        5: good = header[7:6] == 2'b00;
        default: good = 1'b1;
      endcase
    end
    drop = !good;
    packet_end_edge = now;
    if (good && kind != 1 && lane >= 2 && (pc_sw_iso || !pc_sw_rst_n)) begin
      drop = 1'b1;
    end
    if (good && kind != 1 && force_drop > 0) begin
      force_drop--;
      drop = 1'b1;
    end
    if (!drop && kind == 1) begin
      apply_packet(packet_bytes);
    end else if (!drop) begin
      if (deferred_edge >= 0) begin
        apply_packet(deferred_bytes);
      end
      deferred_bytes = packet_bytes;
      deferred_edge = now + 1;
      pause_check_edge = now + 2;
      pause_lane = lane;
    end
    packet_number++;
    expected_pulse.push_back('{drop: drop, header: header, number: 32'(packet_number), end_edge: 32'(now)});
    packet_bytes.delete();
  endfunction

  // VALUE GENERATOR
  function automatic logic [7:0] hex_char(logic [3:0] nibble);
    if (nibble < 4'd10) begin
      return "0" + 8'(nibble);
    end
    return (chance(50) ? "a" : "A") + 8'(nibble) - 8'd10;
  endfunction

  function automatic logic [7:0] control_byte();
    return chance(10) ? 8'h7f : 8'(pick(0, 31));
  endfunction

  function automatic logic [7:0] plain_byte(int lane);
    string punctuation = "-_./:;=?&,+*() ";
    int roll = pick(0, 99);
    logic [7:0] letter;
    if (roll < 24) begin
      letter = pattern_char(lane, lane_variant[lane], roll % 2);
      return chance(30) ? letter - 8'd32 : letter;
    end
    if (roll < 56) return "a" + 8'(pick(0, 25));
    if (roll < 68) return "A" + 8'(pick(0, 25));
    if (roll < 80) return "0" + 8'(pick(0, 9));
    if (roll < 80 + control_pct[lane]) return control_byte();
    if (extra_char_on && roll >= 95) return EXTRA_CHAR;
    return punctuation[pick(0, punctuation.len() - 1)];
  endfunction

  function automatic logic [7:0] escape_target(int lane);
    int roll = pick(0, 99);
    logic [7:0] value;
    if (roll < 60) return plain_byte(lane);
    if (roll < 70) return control_byte();
    if (roll < 80) return "%";
    if (roll < 90) return 8'(pick(128, 255));
    value = 8'(pick(0, 255));
    return (value == EXTRA_CHAR && !extra_char_on) ? 8'h41 : value;
  endfunction

  function automatic logic [7:0] non_hex_char();
    string choices = "ghkmpqrswxzGHKMPQRSWXZ-_./:";
    return choices[pick(0, choices.len() - 1)];
  endfunction

  function automatic int put_byte(int lane, int sid, int position, int length, logic [7:0] value);
    if (position < length) begin
      value_bytes[lane][sid][position] = value;
    end
    return position + 1;
  endfunction

  function automatic void make_value(int lane, int sid, int length);
    int position = 0;
    int roll;
    logic [7:0] target;
    if (directed_length[lane].size() > 0) begin
      length = directed_length[lane].pop_front();
      for (int i = 0; i < length; i++) begin
        value_bytes[lane][sid][i] = directed_bytes[lane].pop_front();
      end
      position = length;
    end
    while (position < length) begin
      roll = pick(0, 99);
      if (roll < escape_pct[lane]) begin
        target = escape_target(lane);
        position = put_byte(lane, sid, position, length, "%");
        position = put_byte(lane, sid, position, length, hex_char(target[7:4]));
        position = put_byte(lane, sid, position, length, hex_char(target[3:0]));
      end else if (roll < escape_pct[lane] + bad_pct[lane]) begin
        position = put_byte(lane, sid, position, length, "%");
        case (pick(0, 3))
          0: position = put_byte(lane, sid, position, length, non_hex_char());
          1: begin
            position = put_byte(lane, sid, position, length, hex_char(4'(pick(0, 15))));
            position = put_byte(lane, sid, position, length, non_hex_char());
          end
          2: position = put_byte(lane, sid, position, length, "%");
          default: begin
            position = put_byte(lane, sid, position, length, hex_char(4'(pick(0, 15))));
            position = put_byte(lane, sid, position, length, "%");
          end
        endcase
      end else begin
        position = put_byte(lane, sid, position, length, plain_byte(lane));
      end
    end
    value_length[lane][sid] = length;
    value_position[lane][sid] = 0;
  endfunction

  function automatic bit value_open(int lane, int sid);
    return value_position[lane][sid] > 0 && value_position[lane][sid] < value_length[lane][sid];
  endfunction

  function automatic bit value_pending(int lane, int sid);
    return value_position[lane][sid] < value_length[lane][sid];
  endfunction

  function automatic void choose_stream(int lane);
    int sid = -1;
    int start;
    int remaining;
    int run;
    if (gen_finish[lane]) begin
      start = pick(0, STREAMS - 1);
      for (int i = 0; i < STREAMS && sid < 0; i++) begin
        if (value_open(lane, (start + i) % STREAMS)) begin
          sid = (start + i) % STREAMS;
        end
      end
      if (sid < 0) begin
        run_left[lane] = 0;
        current_stream[lane] = -1;
        return;
      end
    end else begin
      case (switch_mode[lane])
        1: begin
          sid = round_robin[lane];
          round_robin[lane] = (round_robin[lane] + 1) % stream_count[lane];
        end
        default: sid = pick(0, stream_count[lane] - 1);
      endcase
    end
    if (!value_pending(lane, sid)) begin
      make_value(lane, sid, pick(length_min[lane], length_max[lane]));
    end
    remaining = value_length[lane][sid] - value_position[lane][sid];
    run = switch_mode[lane] == 0 ? pick(run_min[lane], run_max[lane]) : 1;
    if (run > remaining || (run_min[lane] >= 2 && remaining - run == 1)) begin
      run = remaining;
    end
    current_stream[lane] = sid;
    run_left[lane] = run;
  endfunction

  function automatic void generate_byte(int lane, inout int budget);
    int sid = current_stream[lane];
    int position;
    bit last;
    if (!gen_on[lane]) begin
      return;
    end
    if (sid < 0 || run_left[lane] == 0 || !value_pending(lane, sid)) begin
      choose_stream(lane);
      sid = current_stream[lane];
      if (sid < 0) begin
        return;
      end
    end
    position = value_position[lane][sid];
    last = position == value_length[lane][sid] - 1;
    if (last && enforce_contract && budget <= 0 && value_length[lane][sid] < VALUE_MAX) begin
      value_bytes[lane][sid][value_length[lane][sid]] = "z";
      value_length[lane][sid]++;
      run_left[lane]++;
      last = 1'b0;
    end
    if (last) begin
      budget--;
    end
    source[lane].push_back('{data: value_bytes[lane][sid][position], sid: 6'(sid), last: last, cfg: 1'b0});
    value_position[lane][sid]++;
    run_left[lane]--;
  endfunction

  function automatic void reset_generator(int lane);
    for (int sid = 0; sid < STREAMS; sid++) begin
      value_length[lane][sid] = 0;
      value_position[lane][sid] = 0;
    end
    current_stream[lane] = -1;
    run_left[lane] = 0;
    round_robin[lane] = 0;
    source[lane].delete();
  endfunction

  function automatic void set_traffic(int lane, int streams, int shortest, int longest, int run_low, int run_high,
                                      int escapes, int bad, int controls);
    gen_on[lane] = 1'b1;
    gen_finish[lane] = 1'b0;
    switch_mode[lane] = 0;
    stream_count[lane] = streams;
    length_min[lane] = shortest;
    length_max[lane] = longest;
    run_min[lane] = run_low;
    run_max[lane] = run_high;
    escape_pct[lane] = escapes;
    bad_pct[lane] = bad;
    control_pct[lane] = controls;
  endfunction

  // RESET MODELS
  function automatic void block_reset_model();
    for (int lane = 0; lane < LANES; lane++) begin
      expected_nrm[lane].delete();
      expected_vrd[lane].delete();
      for (int sid = 0; sid < STREAMS; sid++) begin
        clear_stream(lane, sid);
      end
      reset_generator(lane);
      shown[lane] = 1'b0;
      lane_tab_plain[lane] = 1'b1;
    end
    expected_pulse.delete();
    packet_bytes.delete();
    config_queue.delete();
    deferred_edge = -1;
    pause_check_edge = -1;
    force_drop = 0;
    contract_excess = 0;
  endfunction

  function automatic void switched_reset_model();
    for (int lane = 2; lane < LANES; lane++) begin
      for (int i = 0; i < expected_nrm[lane].size(); i++) begin
        expected_nrm[lane][i].optional = 1'b1;
      end
      for (int i = 0; i < expected_vrd[lane].size(); i++) begin
        expected_vrd[lane][i].optional = 1'b1;
      end
    end
    sw_abandon = 1'b1;
  endfunction

  // From the second edge after pc_sw_rst_n falls, lanes 2 and 3 keep only what stands offered on
  // their ports at that edge. Every other output still owed by them is dropped for good.
  function automatic void switched_reset_takes_effect();
    bit keep;
    for (int lane = 2; lane < LANES; lane++) begin
      keep = nrm_valid[lane] === 1'b1 && nrm_ready[lane] !== 1'b1 && expected_nrm[lane].size() > 0;
      while (expected_nrm[lane].size() > int'(keep)) begin
        void'(expected_nrm[lane].pop_back());
      end
      if (keep) begin
        expected_nrm[lane][0].optional = 1'b0;
      end
      keep = pe_vrd_valid === 1'b1 && pe_vrd_ready !== 1'b1 && int'(pe_vrd_lane) == lane && expected_vrd[lane].size() > 0;
      while (expected_vrd[lane].size() > int'(keep)) begin
        void'(expected_vrd[lane].pop_back());
      end
      if (keep) begin
        expected_vrd[lane][0].optional = 1'b0;
      end
      for (int sid = 0; sid < STREAMS; sid++) begin
        clear_stream(lane, sid);
      end
      lane_tab_plain[lane] = 1'b1;
    end
    sw_abandon = 1'b0;
  endfunction

  // DRIVE
  function automatic void apply_controls();
    if (rst_n !== next_rst_n) begin
      if (!next_rst_n) begin
        block_reset_model();
      end
      rst_n = next_rst_n;
    end
    if (pc_sw_rst_n !== next_sw_rst_n) begin
      if (!next_sw_rst_n) begin
        sw_second_edge = edge_count + 2;
      end
      if (!next_sw_rst_n && rst_n) begin
        switched_reset_model();
      end
      pc_sw_rst_n = next_sw_rst_n;
    end
    if (pc_sw_iso !== next_iso) begin
      if (next_iso) begin
        iso_effect_edge = edge_count + 1;
        iso_from_idle = pc_sw_idle === 1'b1;
      end
      pc_sw_iso = next_iso;
    end
    scan_mode = next_scan_mode;
  endfunction

  function automatic void present(int lane);
    bit use_config = lane == 0 && config_queue.size() > 0 && (source[0].size() == 0 || chance(config_mix_pct))
                     && !(config_wait_lane >= 0 && config_queue[0].last && dec_ready[config_wait_lane] !== 1'b1);
    bit have = use_config || source[lane].size() > 0;
    source_t item;
    if (have && chance(valid_pct[lane])) begin
      item = use_config ? config_queue[0] : source[lane][0];
      dec_valid[lane] = 1'b1;
      dec_data[lane] = item.data;
      dec_sid[lane] = item.sid;
      dec_last[lane] = item.last;
      shown[lane] = 1'b1;
      if (lane == 0) begin
        dec0_cfg = item.cfg;
        shown_config = use_config;
      end
    end else begin
      dec_valid[lane] = 1'b0;
      dec_data[lane] = 8'(random_word());
      dec_sid[lane] = 6'(random_word());
      dec_last[lane] = random_word() % 2 == 1;
      shown[lane] = 1'b0;
      if (lane == 0) begin
        dec0_cfg = random_word() % 2 == 1;
        shown_config = 1'b0;
      end
    end
  endfunction

  function automatic void drive();
    int budget = enforce_contract ? 4 - (contract_excess > 0 ? contract_excess : 0) : LANES;
    int start = pick(0, LANES - 1);
    int lane;
    apply_controls();
    for (int i = 0; i < LANES; i++) begin
      if (source[i].size() > 0 && source[i][0].last) begin
        budget--;
      end
    end
    for (int i = 0; i < LANES; i++) begin
      lane = (start + i) % LANES;
      if (source[lane].size() == 0) begin
        generate_byte(lane, budget);
      end
      present(lane);
      nrm_ready[lane] = chance(nrm_ready_pct[lane]);
    end
    pe_vrd_ready = chance(vrd_ready_pct);
    scan_in = SCAN_PORTS'(random_word());
  endfunction

  // OUTPUT SCOREBOARD
  function automatic int entry_slack(int lane, int entry_edge, int now);
    int zeros = 0;
    int last = entry_edge + 2 < now - 1 ? entry_edge + 2 : now - 1;
    if (now - entry_edge > HISTORY - 80) begin
      return HISTORY;
    end
    for (int m = entry_edge - 64; m <= last; m++) begin
      if (m >= 0 && !ready_history[lane][m % HISTORY]) begin
        zeros++;
      end
    end
    return zeros == 0 ? 0 : zeros + 2;
  endfunction

  function automatic string verdict_text(int lane, verdict_t verdict);
    return $sformatf("lane %0d sid %0d match %b flags %b data %016h", lane, verdict.sid, verdict.match, verdict.flags, verdict.data);
  endfunction

  function automatic void take_normalized(int lane, int now);
    normalized_t want;
    int latency;
    if (expected_nrm[lane].size() > 0 && expected_nrm[lane][0].optional
        && !(expected_nrm[lane][0].data == nrm_data[lane] && expected_nrm[lane][0].sid == nrm_sid[lane]
             && expected_nrm[lane][0].last == nrm_last[lane])) begin
      while (expected_nrm[lane].size() > 0 && expected_nrm[lane][0].optional) begin
        void'(expected_nrm[lane].pop_front());
      end
    end
    if (expected_nrm[lane].size() == 0) begin
      fail($sformatf("lane %0d normalized byte %02h sid %0d last %b with none expected", lane, nrm_data[lane], nrm_sid[lane], nrm_last[lane]));
      return;
    end
    want = expected_nrm[lane].pop_front();
    if (want.data !== nrm_data[lane] || want.sid !== nrm_sid[lane] || want.last !== nrm_last[lane]) begin
      fail($sformatf("lane %0d normalized byte %02h sid %0d last %b, expected %02h sid %0d last %b (input at edge %0d)",
                     lane, nrm_data[lane], nrm_sid[lane], nrm_last[lane], want.data, want.sid, want.last, want.input_edge));
      return;
    end
    latency = now - int'(want.input_edge);
    last_nrm_latency = latency;
    if (!want.optional && latency > nrm_latency_max) begin
      nrm_latency_max = latency;
    end
    if (check_nrm_latency && latency != NORMALIZED_LATENCY && entry_slack(lane, int'(want.input_edge), now) == 0) begin
      fail($sformatf("lane %0d sid %0d normalized byte left %0d cycles after its input byte, expected %0d",
                     lane, want.sid, latency, NORMALIZED_LATENCY));
    end
  endfunction

  function automatic void take_verdict(int now);
    int lane = int'(pe_vrd_lane);
    verdict_t got;
    verdict_t want;
    verdict_t other;
    int latency;
    int slack;
    int other_slack;
    got.data = pe_vrd_data;
    got.sid = pe_vrd_sid;
    got.match = pe_vrd_match;
    got.flags = pe_vrd_flags;
    got.optional = 1'b0;
    got.last_edge = '0;
    if (expected_vrd[lane].size() > 0 && expected_vrd[lane][0].optional
        && !(expected_vrd[lane][0].data == got.data && expected_vrd[lane][0].sid == got.sid
             && expected_vrd[lane][0].match == got.match && expected_vrd[lane][0].flags == got.flags)) begin
      while (expected_vrd[lane].size() > 0 && expected_vrd[lane][0].optional) begin
        void'(expected_vrd[lane].pop_front());
      end
    end
    if (expected_vrd[lane].size() == 0) begin
      fail($sformatf("verdict %s with none expected on that lane", verdict_text(lane, got)));
      return;
    end
    want = expected_vrd[lane].pop_front();
    if (want.data !== got.data || want.sid !== got.sid || want.match !== got.match || want.flags !== got.flags) begin
      fail($sformatf("verdict %s, expected %s (last byte at edge %0d)", verdict_text(lane, got), verdict_text(lane, want), want.last_edge));
      return;
    end
    verdicts_out++;
    latency = now - int'(want.last_edge);
    last_vrd_latency = latency;
    if (want.optional) begin
      return;
    end
    if (latency > vrd_latency_max) begin
      vrd_latency_max = latency;
    end
    if (check_vrd_latency && latency > LATENCY_BOUND) begin
      fail($sformatf("verdict of lane %0d sid %0d left %0d cycles after its last byte, bound %0d",
                     lane, want.sid, latency, LATENCY_BOUND));
    end
    slack = entry_slack(lane, int'(want.last_edge), now);
    for (int other_lane = 0; other_lane < LANES; other_lane++) begin
      if (other_lane == lane) begin
        continue;
      end
      for (int i = 0; i < expected_vrd[other_lane].size(); i++) begin
        other = expected_vrd[other_lane][i];
        if (other.optional) begin
          continue;
        end
        other_slack = entry_slack(other_lane, int'(other.last_edge), now);
        if (int'(other.last_edge) + other_slack < int'(want.last_edge)
            || (slack == 0 && other_slack == 0 && other.last_edge == want.last_edge && other_lane < lane)) begin
          fail($sformatf("verdict order: lane %0d sid %0d (last byte at edge %0d) left before lane %0d sid %0d (last byte at edge %0d)",
                         lane, want.sid, want.last_edge, other_lane, other.sid, other.last_edge));
          expected_vrd[other_lane].delete(i);
        end
        break;
      end
    end
  endfunction

  function automatic void take_pulse(bit drop);
    pulse_t want;
    if (expected_pulse.size() == 0) begin
      fail($sformatf("%s pulse with no configuration packet outstanding", drop ? "pe_cfg_drop" : "pe_cfg_done"));
      return;
    end
    want = expected_pulse.pop_front();
    if (want.drop != drop) begin
      fail($sformatf("packet %0d (header %02h) gave %s, expected %s", want.number, want.header,
                     drop ? "pe_cfg_drop" : "pe_cfg_done", want.drop ? "pe_cfg_drop" : "pe_cfg_done"));
    end
    if (drop) begin
      drop_count++;
    end else begin
      done_count++;
    end
  endfunction

  // INPUT SCOREBOARD
  function automatic void take_input(int lane, source_t item, int now);
    int sid = int'(item.sid);
    bit emit;
    logic [7:0] out_byte;
    bit abandoned = lane >= 2 && sw_abandon && now <= sw_second_edge;
    normalized_t expected;
    if (item.cfg) begin
      config_byte(item.data, item.last, now);
      return;
    end
    value_bytes_in++;
    stream_escape[lane][sid] = normalize_step(stream_escape[lane][sid], item.data, item.last, emit, out_byte,
                                              lane_tab_plain[lane]);
    if (emit) begin
      for (int engine = 0; engine < 2; engine++) begin
        stream_state[lane][sid][engine] = engine_step(lane, engine, stream_state[lane][sid][engine], out_byte);
      end
      expected.data = out_byte;
      expected.sid = item.sid;
      expected.last = item.last;
      expected.optional = abandoned;
      expected.input_edge = 32'(now);
      expected_nrm[lane].push_back(expected);
    end
    if (item.last) begin
      expected_vrd[lane].push_back(make_verdict(lane, sid, stream_escape[lane][sid].flags, now, abandoned));
      for (int engine = 0; engine < 2; engine++) begin
        final_seen[lane][engine][stream_state[lane][sid][engine]] |= !abandoned;
      end
      clear_stream(lane, sid);
    end else begin
      stream_open[lane][sid] = 1'b1;
    end
  endfunction

  // SAMPLE
  function automatic bit lane_clamped(int lane);
    return lane >= 2 && pc_sw_iso && edge_count + 1 > iso_effect_edge;
  endfunction

  function automatic bit lanes_busy();
    for (int lane = 2; lane < LANES; lane++) begin
      if (open_values(lane) > 0) return 1'b1;
      for (int i = 0; i < expected_nrm[lane].size(); i++) if (!expected_nrm[lane][i].optional) return 1'b1;
      for (int i = 0; i < expected_vrd[lane].size(); i++) if (!expected_vrd[lane][i].optional) return 1'b1;
    end
    foreach (expected_pulse[i]) begin
      if (expected_pulse[i].header[3:0] inside {4'h2, 4'h3, 4'h4, 4'h5} && expected_pulse[i].header[5] && !expected_pulse[i].drop) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check_unknown();
    for (int lane = 0; lane < LANES; lane++) begin
      if ($isunknown(dec_ready[lane])) fail($sformatf("dec%0d_ready is unknown", lane));
      if ($isunknown(nrm_valid[lane])) fail($sformatf("pe%0d_nrm_valid is unknown", lane));
    end
    if ($isunknown(pe_vrd_valid)) fail("pe_vrd_valid is unknown");
    if ($isunknown(pe_cfg_done)) fail("pe_cfg_done is unknown");
    if ($isunknown(pe_cfg_drop)) fail("pe_cfg_drop is unknown");
    if ($isunknown(pc_sw_idle)) fail("pc_sw_idle is unknown");
  endfunction

  function automatic void check_protocol(int port, bit valid, bit ready, logic [79:0] payload, string name);
    if (prev_rst_n && rst_n && prev_valid[port] && !prev_ready[port]) begin
      if (!valid) begin
        fail($sformatf("%s_valid fell before the transfer", name));
      end else if (payload !== prev_payload[port]) begin
        fail($sformatf("%s data changed while valid and not ready", name));
      end
    end
    prev_valid[port] = valid;
    prev_ready[port] = ready;
    prev_payload[port] = payload;
  endfunction

  function automatic void sample();
    int now = edge_count + 1;
    int ends = 0;
    bit took_value [LANES] = '{default: 1'b0};
    source_t item;

    // reset and clamp rules
    if (reset_seen) begin
      check_unknown();
    end
    if (reset_seen && !rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (dec_ready[lane] !== 1'b0 || nrm_valid[lane] !== 1'b0) begin
          fail($sformatf("dec%0d_ready or pe%0d_nrm_valid is not 0 while rst_n is asserted", lane, lane));
        end
      end
      if (pe_vrd_valid !== 1'b0) begin
        fail("pe_vrd_valid is not 0 while rst_n is asserted");
      end
    end
    if (rst_n && !pc_sw_rst_n && sw_second_edge >= 0 && now > sw_second_edge) begin
      if (dec_ready[2] !== 1'b0 || dec_ready[3] !== 1'b0) begin
        fail("dec2_ready or dec3_ready is 1 from the second edge after pc_sw_rst_n fell");
      end
    end
    for (int lane = 2; lane < LANES; lane++) begin
      if (lane_clamped(lane) && dec_ready[lane] !== 1'b0) begin
        fail($sformatf("dec%0d_ready is 1 while lanes 2 and 3 are isolated", lane));
      end
    end
    if (rst_n && pc_sw_iso && now > iso_effect_edge + 1) begin
      if (scan_out[SCAN_PORTS-1:SWITCHED_SCAN_FIRST] !== '0) begin
        fail("scan_out[15:13] is not clamped to 0 under isolation");
      end
      if ($isunknown(scan_out[SWITCHED_SCAN_FIRST-1:0])) begin
        fail($sformatf("always-on scan_out[12:0] is unknown under isolation: %b", scan_out[SWITCHED_SCAN_FIRST-1:0]));
      end
    end
    if (rst_n && pc_sw_iso && iso_from_idle && now > iso_effect_edge && pc_sw_idle !== 1'b1) begin
      fail("pc_sw_idle is 0 while lanes 2 and 3 are isolated");
    end
    if (pause_check_edge == now) begin
      if (dec_ready[pause_lane] !== 1'b0 || dec_ready[0] !== 1'b0) begin
        fail($sformatf("dec%0d_ready or dec0_ready is 1 two cycles after a table write packet for lane %0d ended", pause_lane, pause_lane));
      end
      pause_check_edge = -1;
    end

    // protocol on the outputs
    for (int lane = 0; lane < LANES; lane++) begin
      check_protocol(lane, nrm_valid[lane] === 1'b1, nrm_ready[lane] === 1'b1,
                     {65'd0, nrm_data[lane], nrm_sid[lane], nrm_last[lane]}, $sformatf("pe%0d_nrm", lane));
    end
    check_protocol(LANES, pe_vrd_valid === 1'b1, pe_vrd_ready === 1'b1,
                   {3'd0, pe_vrd_data, pe_vrd_lane, pe_vrd_sid, pe_vrd_match, pe_vrd_flags}, "pe_vrd");
    prev_rst_n = rst_n;

    // output transfers
    for (int lane = 0; lane < LANES; lane++) begin
      if (nrm_valid[lane] === 1'b1 && nrm_ready[lane] === 1'b1) begin
        take_normalized(lane, now);
      end
    end
    if (pe_vrd_valid === 1'b1 && pe_vrd_ready === 1'b1) begin
      take_verdict(now);
    end
    if (rst_n && pe_cfg_done === 1'b1) begin
      take_pulse(1'b0);
    end
    if (rst_n && pe_cfg_drop === 1'b1) begin
      take_pulse(1'b1);
    end
    if (expected_pulse.size() > 0 && now - 1 - int'(expected_pulse[0].end_edge) > PULSE_BOUND) begin
      fail($sformatf("no pe_cfg_done or pe_cfg_drop within %0d cycles of packet %0d (header %02h)",
                     PULSE_BOUND, expected_pulse[0].number, expected_pulse[0].header));
      void'(expected_pulse.pop_front());
    end

    // input transfers
    for (int lane = 0; lane < LANES; lane++) begin
      ready_history[lane][now % HISTORY] = dec_ready[lane] === 1'b1;
      if (watch_ready[lane] && dec_ready[lane] !== 1'b1) begin
        fail($sformatf("dec%0d_ready fell %s", lane, watch_reason));
      end
      if (check_single_drop && dec_ready[lane] !== 1'b1 && !prev_dec_ready[lane]) begin
        fail($sformatf("dec%0d_ready stayed 0 for two cycles with one-byte stream runs", lane));
      end
      prev_dec_ready[lane] = dec_ready[lane] === 1'b1;
      if (!(shown[lane] && dec_valid[lane] === 1'b1 && dec_ready[lane] === 1'b1)) begin
        continue;
      end
      if (lane == 0 && shown_config) begin
        item = config_queue.pop_front();
      end else begin
        item = source[lane].pop_front();
        ends += int'(item.last);
        took_value[lane] = 1'b1;
      end
      take_input(lane, item, now);
    end
    if (deferred_edge == now) begin
      boundary_bytes += int'(took_value[deferred_bytes[0][5:4]]);
      boundary_open += int'(open_values(int'(deferred_bytes[0][5:4])) > 0);
      apply_packet(deferred_bytes);
      deferred_edge = -1;
    end
    if (sw_abandon && now == sw_second_edge) begin
      for (int lane = 2; lane < LANES; lane++) begin
        second_edge_nrm_free[lane] = (nrm_valid[lane] !== 1'b1 || nrm_ready[lane] === 1'b1) && expected_nrm[lane].size() > 0;
      end
      second_edge_vrd_free = (pe_vrd_valid !== 1'b1 || pe_vrd_ready === 1'b1) && expected_vrd[2].size() > 0;
    end
    if (sw_abandon && now >= sw_second_edge) begin
      switched_reset_takes_effect();
    end

    // latency contract over the actual value ends
    contract_excess = ends - 1 > contract_excess + ends - 1 ? ends - 1 : contract_excess + ends - 1;
    if (contract_excess > contract_worst) begin
      contract_worst = contract_excess;
    end

    // idle must not claim empty lanes
    if (lanes_busy()) begin
      idle_busy_run++;
    end else begin
      idle_busy_run = 0;
    end
    if (rst_n && pc_sw_rst_n && !pc_sw_iso && idle_busy_run >= 4 && pc_sw_idle === 1'b1) begin
      fail($sformatf("pc_sw_idle is 1 while lanes 2 and 3 hold data or open values (%0d and %0d open)", open_values(2), open_values(3)));
    end
  endfunction

  // CYCLES
  event sampled;

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      reset_seen = 1'b1;
    end
    if (edge_count > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      $finish;
    end
    // verilator lint_off ZERODLY
    #(period_ns / 4.0);
    // verilator lint_on ZERODLY
    drive();
  end

  always @(negedge clk) begin
    sample();
    ->sampled;
  end

  task automatic cycle();
    @(sampled);
  endtask

  task automatic cycles(int count);
    repeat (count) cycle();
  endtask

  function automatic int outstanding();
    int count = expected_pulse.size() + config_queue.size();
    for (int lane = 0; lane < LANES; lane++) begin
      count += source[lane].size();
      for (int i = 0; i < expected_nrm[lane].size(); i++) count += int'(!expected_nrm[lane][i].optional);
      for (int i = 0; i < expected_vrd[lane].size(); i++) count += int'(!expected_vrd[lane][i].optional);
    end
    return count;
  endfunction

  task automatic drain(int limit, string what);
    int waited = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      gen_on[lane] = 1'b0;
    end
    while (outstanding() > 0 && waited < limit) begin
      cycle();
      waited++;
    end
    if (outstanding() > 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (expected_nrm[lane].size() > 0 || expected_vrd[lane].size() > 0 || source[lane].size() > 0) begin
          fail($sformatf("%s: lane %0d still has %0d bytes to send, %0d normalized bytes and %0d verdicts undelivered after %0d cycles",
                         what, lane, source[lane].size(), expected_nrm[lane].size(), expected_vrd[lane].size(), limit));
        end
      end
      if (expected_pulse.size() > 0 || config_queue.size() > 0) begin
        fail($sformatf("%s: %0d configuration bytes unsent and %0d pulses missing after %0d cycles",
                       what, config_queue.size(), expected_pulse.size(), limit));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      expected_nrm[lane].delete();
      expected_vrd[lane].delete();
    end
  endtask

  task automatic wait_ready(bit [LANES-1:0] lanes, int limit, string what);
    int waited = 0;
    bit all_up = 1'b0;
    while (!all_up && waited <= limit) begin
      cycle();
      waited++;
      all_up = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lanes[lane] && dec_ready[lane] !== 1'b1) all_up = 1'b0;
      end
    end
    if (!all_up) begin
      fail($sformatf("decoder ready did not rise within %0d cycles %s", limit, what));
    end
  endtask

  task automatic load_tables(bit with_map, bit [LANES-1:0] lanes, int variant);
    int start = edge_count;
    if (with_map) begin
      queue_class_map();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        queue_lane_tables(lane, variant);
        lane_variant[lane] = variant;
      end
    end
    drain(20000, "table load");
    wait_ready(4'b1111, 40, "after the table load");
    $display("tables loaded in %0d cycles", edge_count - start);
  endtask

  function automatic void all_lanes_traffic(int streams, int shortest, int longest, int run_low, int run_high,
                                            int escapes, int bad, int controls);
    for (int lane = 0; lane < LANES; lane++) begin
      set_traffic(lane, streams, shortest, longest, run_low, run_high, escapes, bad, controls);
    end
  endfunction

  function automatic void set_ready(int nrm_pct, int vrd_pct);
    for (int lane = 0; lane < LANES; lane++) begin
      nrm_ready_pct[lane] = nrm_pct;
    end
    vrd_ready_pct = vrd_pct;
  endfunction

  function automatic void set_valid(int pct);
    for (int lane = 0; lane < LANES; lane++) begin
      valid_pct[lane] = pct;
    end
  endfunction

  task automatic block_reset(int length);
    next_rst_n = 1'b0;
    cycle();
    cycles(length - 1);
    check_outputs_zero();
    next_rst_n = 1'b1;
  endtask

  function automatic void check_outputs_zero();
    bit any = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      any |= dec_ready[lane] !== 1'b0 || nrm_valid[lane] !== 1'b0 || nrm_data[lane] !== 8'h00
             || nrm_sid[lane] !== 6'h00 || nrm_last[lane] !== 1'b0;
    end
    any |= {pe_vrd_data, pe_vrd_lane, pe_vrd_sid, pe_vrd_match, pe_vrd_flags, pe_vrd_valid} !== '0;
    any |= {pe_cfg_done, pe_cfg_drop, pc_sw_idle} !== 3'b000;
    if (any) begin
      fail("an output other than scan_out is not 0 at the end of the rst_n pulse");
    end
  endfunction


  // WAITS
  task automatic wait_config(int limit, string what);
    int waited = 0;
    while ((config_queue.size() > 0 || expected_pulse.size() > 0 || packet_bytes.size() > 0) && waited < limit) begin
      cycle();
      waited++;
    end
    if (config_queue.size() > 0 || expected_pulse.size() > 0) begin
      fail($sformatf("%s: %0d configuration bytes unsent and %0d pulses missing after %0d cycles",
                     what, config_queue.size(), expected_pulse.size(), limit));
    end
  endtask

  task automatic quiet(string what);
    for (int lane = 0; lane < LANES; lane++) begin
      gen_on[lane] = 1'b0;
    end
    wait_verdicts(4'b1111, 400, what);
  endtask

  task automatic wait_verdicts(bit [LANES-1:0] lanes, int limit, string what);
    int waited = 0;
    bit pending = 1'b1;
    while (pending && waited < limit) begin
      cycle();
      waited++;
      pending = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lanes[lane] && (source[lane].size() > 0 || expected_vrd[lane].size() > 0 || expected_nrm[lane].size() > 0)) begin
          pending = 1'b1;
        end
      end
    end
    if (pending) begin
      fail($sformatf("%s: outputs still pending after %0d cycles", what, limit));
    end
  endtask

  task automatic wait_new_verdict(int limit, string what);
    int earlier = verdicts_out;
    int waited = 0;
    while (verdicts_out == earlier && waited < limit) begin
      cycle();
      waited++;
    end
    if (verdicts_out == earlier) begin
      fail($sformatf("%s: no verdict within %0d cycles", what, limit));
    end
  endtask

  task automatic wait_directed(int limit, string what);
    int waited = 0;
    int left = 1;
    while (left > 0 && waited < limit) begin
      cycle();
      waited++;
      left = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        left += directed_length[lane].size();
      end
    end
    if (left > 0) begin
      fail($sformatf("%s: %0d directed values unsent after %0d cycles", what, left, limit));
    end
  endtask

  task automatic switched_reset(int length, string what);
    next_sw_rst_n = 1'b0;
    cycles(length);
    next_sw_rst_n = 1'b1;
    wait_ready(4'b1100, RESET_CYCLES, $sformatf("on lanes 2 and 3 after pc_sw_rst_n rose (%s)", what));
    for (int lane = 2; lane < LANES; lane++) begin
      if (dec_valid[lane] !== 1'b1) begin
        fail($sformatf("bench: no byte offered on lane %0d in the first ready cycle after pc_sw_rst_n (%s)", lane, what));
      end
    end
  endtask

  task automatic block_reset_with_access(string what, bit with_switched);
    int saved [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      saved[lane] = valid_pct[lane];
      valid_pct[lane] = 100;
    end
    next_rst_n = 1'b0;
    if (with_switched) begin
      next_sw_rst_n = 1'b0;
    end
    cycles(RESET_CYCLES);
    check_outputs_zero();
    next_rst_n = 1'b1;
    next_sw_rst_n = 1'b1;
    wait_ready(4'b1111, RESET_CYCLES, $sformatf("after rst_n rose (%s)", what));
    for (int lane = 0; lane < LANES; lane++) begin
      if (dec_valid[lane] !== 1'b1) begin
        fail($sformatf("bench: no byte offered on lane %0d in the first ready cycle after rst_n (%s)", lane, what));
      end
      valid_pct[lane] = saved[lane];
    end
  endtask

  function automatic void copy_row(int lane, int engine, logic [7:0] state, int bank, output logic [7:0] entries [16]);
    for (int j = 0; j < 16; j++) begin
      entries[j] = next_state[lane][engine][state][16 * bank + j];
    end
  endfunction

  function automatic logic [31:0] accept_word(int lane, int engine, int word);
    logic [31:0] flags;
    for (int j = 0; j < 32; j++) begin
      flags[j] = accept_flag[lane][engine][32 * word + j];
    end
    return flags;
  endfunction

  function automatic void queue_bytes(logic [7:0] bytes [$]);
    packet_build = bytes;
    queue_packet();
  endfunction

  // Every byte value once on every lane, as an escape, so that each lane's read port of the class
  // map reads every entry that a normalized byte can reach in every run.
  task automatic byte_sweep();
    logic [7:0] value;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 256; i++) begin
        value = 8'(i + 64 * lane);
        source[lane].push_back('{data: "%", sid: 6'(i), last: 1'b0, cfg: 1'b0});
        source[lane].push_back('{data: hex_char(value[7:4]), sid: 6'(i), last: 1'b0, cfg: 1'b0});
        source[lane].push_back('{data: hex_char(value[3:0]), sid: 6'(i), last: 1'b1, cfg: 1'b0});
      end
    end
    wait_verdicts(4'b1111, 2000, "byte sweep");
  endtask

  // WORKLOAD
  task automatic test_workload();
    int start_edge;
    int start_bytes;
    int window;
    int bytes;
    all_lanes_traffic(STREAMS, 4, 60, 2, 8, 4, 1, 1);
    enforce_contract = 1'b1;
    set_ready(100, 100);
    set_valid(100);
    check_vrd_latency = 1'b1;
    check_nrm_latency = 1'b1;
    contract_worst = -1;
    vrd_latency_max = 0;
    nrm_latency_max = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      watch_ready[lane] = 1'b1;
    end
    watch_reason = "during the workload, where no cause for it applies";
    start_edge = edge_count;
    start_bytes = value_bytes_in;
    $display("FIGURE traffic_start_ns %0d", int'($realtime));
    cycles(3000);
    window = edge_count - start_edge;
    bytes = value_bytes_in - start_bytes;
    $display("FIGURE traffic_end_ns %0d", int'($realtime));
    for (int lane = 0; lane < LANES; lane++) begin
      watch_ready[lane] = 1'b0;
    end
    drain(400, "workload");
    if (contract_worst > 3) begin
      fail($sformatf("bench: workload broke the latency contract (%0d ends over the window allowance)", contract_worst));
    end
    $display("FIGURE input_bytes_per_kcycle %0d", bytes * 1000 / window);
    $display("FIGURE verdict_latency_max_cycles %0d", vrd_latency_max);
  endtask

  // SHORT VALUES
  task automatic lone_value(int lane, int sid, logic [7:0] value);
    source[lane].push_back('{data: value, sid: 6'(sid), last: 1'b1, cfg: 1'b0});
    wait_new_verdict(40, $sformatf("lone value on lane %0d", lane));
    if (last_vrd_latency != VERDICT_LATENCY) begin
      fail($sformatf("lone verdict of lane %0d left %0d cycles after its byte, expected %0d", lane, last_vrd_latency, VERDICT_LATENCY));
    end
    if (last_nrm_latency != NORMALIZED_LATENCY) begin
      fail($sformatf("lone normalized byte of lane %0d left %0d cycles after its input, expected %0d", lane, last_nrm_latency, NORMALIZED_LATENCY));
    end
    cycles(4);
  endtask

  task automatic test_short_values();
    int first;
    set_ready(100, 100);
    set_valid(100);
    for (int lane = 0; lane < LANES; lane++) begin
      lone_value(lane, 5 + lane, "e");
    end

    // one-byte values on every lane, four ends a cycle
    all_lanes_traffic(STREAMS, 1, 1, 1, 1, 10, 5, 2);
    cycles(48);
    all_lanes_traffic(16, 1, 3, 1, 3, 10, 5, 2);
    cycles(150);
    drain(600, "short values beyond the latency contract");
    $display("short_values: worst verdict latency %0d cycles beyond the latency contract", vrd_latency_max);

    // four ends at edge 0, then one end at every edge on lane 0
    wait_ready(4'b1111, 8, "before the one-byte-value case");
    vrd_latency_max = 0;
    for (int lane = 1; lane < LANES; lane++) begin
      source[lane].push_back('{data: plain_byte(lane), sid: 6'(lane), last: 1'b1, cfg: 1'b0});
    end
    for (int i = 0; i < 48; i++) begin
      source[0].push_back('{data: plain_byte(0), sid: 6'(i), last: 1'b1, cfg: 1'b0});
    end
    check_vrd_latency = 1'b1;
    watch_ready[0] = 1'b1;
    watch_reason = "while lane 0 ended a one-byte value at every edge";
    first = value_bytes_in;
    cycle();
    if (value_bytes_in - first != LANES) begin
      fail($sformatf("bench: %0d of the four lanes ended a value at the first edge of the one-byte-value case", value_bytes_in - first));
    end
    cycles(47);
    watch_ready[0] = 1'b0;
    drain(100, "one-byte-value case");
    check_vrd_latency = 1'b0;
    $display("short_values: worst verdict latency %0d cycles in the one-byte-value case", vrd_latency_max);
  endtask

  // STREAM SWITCHING
  task automatic test_stream_switch();
    set_ready(100, 100);
    set_valid(100);
    for (int lane = 0; lane < LANES; lane++) begin
      resumes_that_end(lane);
    end
    all_lanes_traffic(STREAMS, 2, 10, 1, 1, 8, 3, 1);
    switch_mode[0] = 1;
    stream_count[0] = 2;
    switch_mode[1] = 1;
    stream_count[1] = 3;
    switch_mode[2] = 1;
    stream_count[2] = STREAMS;
    switch_mode[3] = 2;
    stream_count[3] = 8;
    enforce_contract = 1'b1;
    set_ready(100, 100);
    set_valid(100);
    check_single_drop = 1'b1;
    cycles(1000);
    for (int lane = 0; lane < LANES; lane++) begin
      switch_mode[lane] = 2;
      stream_count[lane] = 4;
    end
    cycles(400);

    // the same with gaps, so that a stream waiting at the ingress head for a write slot meets
    // cycles with no byte arriving behind it. Such a wait shows at no port, so one lane runs at a
    // time, because the order of verdicts across lanes then depends on it.
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        gen_on[other] = other == lane;
      end
      valid_pct[lane] = 60;
      cycles(150);
      valid_pct[lane] = 100;
      gen_on[lane] = 1'b0;
      wait_verdicts(4'b1111, 400, "single-byte switching with gaps");
    end
    check_single_drop = 1'b0;
    drain(400, "stream switching");
  endtask

  // Sixteen values are opened with one byte each and later resumed by their last byte, one
  // stream a cycle. Only the two streams suspended just before the resumes owe a context
  // write, far below the four that lower ready, so ready must stay 1 throughout.
  task automatic resumes_that_end(int lane);
    int streams [$];
    int waited = 0;
    quiet("before the resumed values that end");
    for (int sid = 0; sid < STREAMS && streams.size() < 17; sid++) begin
      if (!stream_open[lane][sid]) begin
        streams.push_back(sid);
      end
    end
    if (streams.size() < 17) begin
      fail($sformatf("bench: only %0d closed streams on lane %0d for the resumed values", streams.size(), lane));
      return;
    end

    // open the values and let their context writes drain
    for (int i = 0; i < 16; i++) begin
      source[lane].push_back('{data: plain_byte(lane), sid: 6'(streams[i]), last: 1'b0, cfg: 1'b0});
    end
    while (source[lane].size() > 0 && waited < 100) begin
      cycle();
      waited++;
    end
    cycles(30);

    // one more value suspends the last opened stream, then every stream ends
    source[lane].push_back('{data: plain_byte(lane), sid: 6'(streams[16]), last: 1'b0, cfg: 1'b0});
    for (int i = 0; i <= 16; i++) begin
      source[lane].push_back('{data: plain_byte(lane), sid: 6'(streams[i]), last: 1'b1, cfg: 1'b0});
    end
    watch_ready[lane] = 1'b1;
    watch_reason = $sformatf("while lane %0d resumed values that end, with two context writes owed", lane);
    waited = 0;
    while (source[lane].size() > 0 && waited < 100) begin
      cycle();
      waited++;
    end
    cycle();
    watch_ready[lane] = 1'b0;
    wait_verdicts(4'b1111, 200, "after the resumed values that end");
  endtask

  // ESCAPES
  function automatic void model_value(logic [7:0] bytes [$], output logic [7:0] result [$], output logic [2:0] flags,
                                      input bit tab_plain = 1'b1);
    escape_state_t state = '0;
    bit emit;
    logic [7:0] out_byte;
    result.delete();
    for (int i = 0; i < bytes.size(); i++) begin
      state = normalize_step(state, bytes[i], i == bytes.size() - 1, emit, out_byte, tab_plain);
      if (emit) begin
        result.push_back(out_byte);
      end
    end
    flags = state.flags;
  endfunction

  function automatic bit same_bytes(logic [7:0] first [$], logic [7:0] second [$]);
    if (first.size() != second.size()) return 1'b0;
    foreach (first[i]) if (first[i] !== second[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string byte_text(logic [7:0] bytes [$]);
    string text = "";
    foreach (bytes[i]) text = {text, $sformatf("%02h", bytes[i])};
    return text;
  endfunction

  function automatic void send_value(int lane, int sid, logic [7:0] bytes [$]);
    for (int i = 0; i < bytes.size(); i++) begin
      source[lane].push_back('{data: bytes[i], sid: 6'(sid), last: i == bytes.size() - 1, cfg: 1'b0});
    end
  endfunction

  function automatic void check_example(int number, string text, logic [7:0] wanted [$], logic [2:0] wanted_flags);
    logic [7:0] bytes [$];
    logic [7:0] result [$];
    logic [2:0] flags;
    for (int i = 0; i < text.len(); i++) begin
      bytes.push_back(text[i]);
    end
    model_value(bytes, result, flags);
    if (!same_bytes(result, wanted) || flags != wanted_flags) begin
      fail($sformatf("bench: model gives %s flags %b for example %s, the specification %s flags %b",
                     byte_text(result), flags, text, byte_text(wanted), wanted_flags));
    end
    send_value(1, 40 + number, bytes);
  endfunction

  task automatic reference_check();
    logic [7:0] reference [REFERENCE_BYTES];
    logic [7:0] bytes [$];
    logic [7:0] wanted [$];
    logic [7:0] result [$];
    logic [2:0] flags;
    int position = 0;
    int records = 0;
    int fed = 0;
    int count;
    int handle = $fopen(REFERENCE_FILE, "r");
    if (handle == 0) begin
      fail($sformatf("reference file %s is missing", REFERENCE_FILE));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < REFERENCE_BYTES; i++) begin
      reference[i] = 8'h00;
    end
    $readmemh(REFERENCE_FILE, reference);
    while (position < REFERENCE_BYTES - 130 && reference[position] != 8'h00) begin
      count = int'(reference[position]);
      if (count > 64) begin
        fail($sformatf("reference record %0d has %0d input bytes", records, count));
        return;
      end
      bytes.delete();
      wanted.delete();
      for (int i = 0; i < count; i++) bytes.push_back(reference[position + 1 + i]);
      position += count + 1;
      count = int'(reference[position]);
      if (count == 0 || count > bytes.size()) begin
        fail($sformatf("reference record %0d has %0d output bytes for %0d input bytes", records, count, bytes.size()));
        return;
      end
      for (int i = 0; i < count; i++) wanted.push_back(reference[position + 1 + i]);
      position += count + 1;
      if (reference[position] > 8'h07) begin
        fail($sformatf("reference record %0d has flags %02h", records, reference[position]));
        return;
      end
      model_value(bytes, result, flags);
      if (!same_bytes(result, wanted) || flags != reference[position][2:0]) begin
        fail($sformatf("reference record %0d input %s: bench model gives %s flags %b, the file %s flags %b",
                       records, byte_text(bytes), byte_text(result), flags, byte_text(wanted), reference[position][2:0]));
      end
      position++;
      if (fed < 3000) begin
        send_value(records % LANES, 48 + (records / LANES) % 16, bytes);
        fed += bytes.size();
      end
      records++;
    end
    if (records == 0) begin
      fail($sformatf("reference file %s holds no record", REFERENCE_FILE));
    end
    $display("escapes: %0d reference records checked against the model, %0d input bytes sent to the block", records, fed);
  endtask

  task automatic test_escapes();
    set_ready(100, 100);
    set_valid(100);
    check_example(0, "Ab%41c", '{"a", "b", "a", "c"}, 3'b000);
    check_example(1, "%2541", '{"%", "4", "1"}, 3'b100);
    check_example(2, "a%4G", '{"a", "g"}, 3'b010);
    check_example(3, "a%%41", '{"a", "a"}, 3'b010);
    check_example(4, "ab%4", '{"a", "b", "%"}, 3'b010);
    check_example(5, "%0A", '{8'h0a}, 3'b001);
    wait_verdicts(4'b0010, 200, "specification examples");


    // escapes split across stream switches and value ends
    all_lanes_traffic(8, 1, 20, 1, 3, 30, 15, 5);
    cycles(800);

    // the same over all sixty-four streams, so that each stream's stored flags stand beside
    // the flags of every other stream
    all_lanes_traffic(STREAMS, 2, 12, 1, 3, 20, 15, 10);
    cycles(800);
    quiet("escape traffic");
    reference_check();
    drain(2000, "reference values");
  endtask

  // CONFIGURATION
  task automatic test_config();
    logic [7:0] entries [16];
    logic [7:0] state;
    logic [31:0] flags;
    logic [7:0] x_class;
    all_lanes_traffic(16, 4, 24, 2, 6, 4, 1, 1);
    enforce_contract = 1'b1;
    set_ready(100, 100);
    set_valid(90);
    config_mix_pct = 50;
    cycles(100);

    // a rule record of lane 1
    queue_record(1, 0, state_number(1, 0, 2, 0), 32'hc0ff_ee01);
    wait_config(200, "record write");
    cycles(60);

    // a new accepting state on lane 2, record first
    state = state_number(2, 1, 2, 0);
    queue_record(2, 1, state, 32'h5eed_0002);
    flags = accept_word(2, 1, int'(state[7:5]));
    flags[state[4:0]] = 1'b1;
    queue_accept_word(2, 1, int'(state[7:5]), flags);
    wait_config(200, "accept word write");
    cycles(60);

    // a bank row of lane 3 and one of lane 0
    x_class = {3'b000, class_of("x")};
    copy_row(3, 0, 8'h00, int'(x_class[4]), entries);
    entries[x_class[3:0]] = state_number(3, 0, 1, 0);
    queue_bank_row(3, 0, int'(x_class[4]), 8'h00, entries);
    state = state_number(0, 1, 1, 0);
    copy_row(0, 1, state, 0, entries);
    for (int j = 0; j < 16; j += 2) entries[j] = 8'h00;
    queue_bank_row(0, 1, 0, state, entries);
    wait_config(200, "bank row writes");
    cycles(60);

    // a one-byte packet taken in the cycle after a table write's last byte, dropped after the
    // write's own pulse; the record is rewritten unchanged
    config_mix_pct = 100;
    valid_pct[0] = 100;
    state = state_number(1, 0, 2, 0);
    queue_record(1, 0, state, record_word[1][0][state]);
    queue_bytes('{8'h0f});
    wait_config(200, "one-byte packet behind a table write");
    config_mix_pct = 50;
    valid_pct[0] = 90;
    cycles(60);

    // class map: rewrite a byte in use with its own class, then give a new byte a class
    queue_class_entry("e", map_class["e"]);
    queue_class_entry(EXTRA_CHAR, class_of(pattern_char(0, 0, 0)));
    wait_config(200, "class map writes");
    extra_char_on = 1'b1;
    cycles(100);

    // malformed packets, every one dropped
    queue_bytes('{8'h00, "e", 8'h00});
    queue_bytes('{8'h05, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05});
    queue_bytes('{8'h0f});
    queue_bytes('{8'h01, "e"});
    queue_bytes('{8'h01, "e", 8'h00, 8'h00});
    queue_bytes('{8'h11, "e", 8'h00});
    queue_bytes('{8'h41, "e", 8'h00});
    queue_bytes('{8'h81, "e", 8'h00});
    queue_bytes('{8'h01, "e", 8'h20});
    state = state_number(1, 0, 0, 0);
    queue_bytes('{8'h12, state, 8'h02, 8'h02, 8'h02, 8'h02, 8'h02, 8'h02, 8'h02, 8'h02,
                  8'h02, 8'h02, 8'h02, 8'h02, 8'h02, 8'h02, 8'h02});
    queue_bytes('{8'h12, state, 8'h02, 8'h02, 8'h02, 8'h02, 8'h02, 8'h02, 8'h02, 8'h02,
                  8'h02, 8'h02, 8'h02, 8'h02, 8'h02, 8'h02, 8'h02, 8'h02, 8'h02});
    state = state_number(0, 0, 2, 0);
    queue_bytes('{8'h03, 8'h08, 8'hff, 8'hff, 8'hff, 8'hff});
    queue_bytes('{8'h83, 8'h00, 8'hff, 8'hff, 8'hff, 8'hff});
    queue_bytes('{8'h03, 8'h00, 8'hff, 8'hff, 8'hff});
    queue_bytes('{8'h03, 8'h00, 8'hff, 8'hff, 8'hff, 8'hff, 8'hff});
    queue_bytes('{8'h84, state, 8'hd0, 8'hba, 8'hd0, 8'hba});
    queue_bytes('{8'h04, state, 8'hd0, 8'hba, 8'hd0});
    queue_bytes('{8'h04, state, 8'hd0, 8'hba, 8'hd0, 8'hba, 8'h00});
    packet_build = '{8'h12, state_number(1, 0, 1, 0)};
    for (int i = 0; i < 38; i++) packet_build.push_back(8'h02);
    queue_packet();
    packet_build = '{8'h01, "e"};
    for (int i = 0; i < 68; i++) packet_build.push_back(8'h00);
    queue_packet();
    wait_config(600, "malformed packets");
    cycles(200);

    class_map_boundary();
    drain(600, "configuration");
    $display("config: %0d packets applied and %0d dropped", done_count, drop_count);
  endtask

  // Match bits and records of a value whose bytes transfer one per edge from first_edge on, with
  // the entry of target rewritten from the given boundary edge on.
  function automatic logic [65:0] boundary_verdict(int lane, logic [7:0] bytes [$], int first_edge, logic [7:0] target,
                                                   logic [4:0] new_class, int boundary);
    escape_state_t escape = '0;
    logic [7:0] state [2] = '{8'h00, 8'h00};
    logic [4:0] class_value;
    logic [65:0] verdict = '0;
    bit emit;
    logic [7:0] out_byte;
    foreach (bytes[i]) begin
      escape = normalize_step(escape, bytes[i], i == bytes.size() - 1, emit, out_byte);
      if (emit) begin
        class_value = (out_byte == target && first_edge + i >= boundary) ? new_class : map_class[out_byte];
        for (int engine = 0; engine < 2; engine++) begin
          state[engine] = next_state[lane][engine][state[engine]][class_value];
        end
      end
    end
    for (int engine = 0; engine < 2; engine++) begin
      if (accept_flag[lane][engine][state[engine]]) begin
        verdict[64 + engine] = 1'b1;
        verdict[32 * engine +: 32] = record_word[lane][engine][state[engine]];
      end
    end
    return verdict;
  endfunction

  // CLASS MAP WRITE BOUNDARY
  // Lane 0 sends two value bytes and then a class map entry, so that the packet's last byte
  // transfers at the fifth edge of the window. Lanes 1 to 3 send the rewritten byte at every
  // edge of the window, or for a percent sign an escape, whose decoded byte comes one edge later
  // on each lane. The new class differs in one bit, which the counting engine 1 turns into a
  // different match bit for one byte more or less.
  task automatic class_map_boundary();
    localparam int PACKET_EDGE = 4;
    logic [7:0] window [LANES][$];
    logic [4:0] new_class;
    logic [65:0] expected;
    bit early_shows;
    bit late_shows;
    int first_edge [LANES];
    int last_edge [LANES];
    int waited;
    int rows = 0;
    quiet("before the class map boundary");
    set_valid(100);
    set_ready(100, 100);
    config_mix_pct = 0;
    for (int value = 0; value < 256; value++) begin
      if (value >= "A" && value <= "Z") begin
        continue;
      end
      new_class = map_class[value] ^ 5'(1 << (value % 5));
      early_shows = 1'b0;
      late_shows = 1'b0;
      for (int lane = 1; lane < LANES; lane++) begin
        window[lane].delete();
        if (value == "%") begin
          repeat (lane) window[lane].push_back("q");
          window[lane].push_back("%");
          window[lane].push_back("2");
          window[lane].push_back("5");
        end else begin
          repeat (7) window[lane].push_back(8'(value));
        end
        expected = boundary_verdict(lane, window[lane], 0, 8'(value), new_class, PACKET_EDGE);
        early_shows |= boundary_verdict(lane, window[lane], 0, 8'(value), new_class, PACKET_EDGE - 1) != expected;
        late_shows |= boundary_verdict(lane, window[lane], 0, 8'(value), new_class, PACKET_EDGE + 1) != expected;
      end
      if (!early_shows || !late_shows) begin
        fail($sformatf("bench: the class map window of byte %02h cannot tell the boundary from the edges beside it", value));
      end

      send_value(0, 62, '{"q", "q"});
      queue_class_entry(8'(value), new_class);
      for (int lane = 1; lane < LANES; lane++) begin
        send_value(lane, 62, window[lane]);
        first_edge[lane] = -1;
        last_edge[lane] = -1;
      end
      waited = 0;
      while (waited < 20 && (last_edge[1] < 0 || last_edge[2] < 0 || last_edge[3] < 0)) begin
        cycle();
        waited++;
        for (int lane = 1; lane < LANES; lane++) begin
          if (first_edge[lane] < 0 && source[lane].size() < window[lane].size()) begin
            first_edge[lane] = edge_count + 1;
          end
          if (last_edge[lane] < 0 && source[lane].size() == 0) begin
            last_edge[lane] = edge_count + 1;
          end
        end
      end
      for (int lane = 1; lane < LANES; lane++) begin
        if (first_edge[lane] != packet_end_edge - PACKET_EDGE || last_edge[lane] - first_edge[lane] != window[lane].size() - 1) begin
          fail($sformatf("bench: lane %0d sent the window of byte %02h at edges %0d to %0d, the packet ended at edge %0d",
                         lane, value, first_edge[lane], last_edge[lane], packet_end_edge));
        end
      end
      wait_verdicts(4'b1111, 60, $sformatf("class map window of byte %02h", value));
      wait_config(40, $sformatf("class map entry of byte %02h", value));
      rows++;
    end
    config_mix_pct = 50;
    $display("config: class map boundary checked on %0d entries", rows);
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    all_lanes_traffic(8, 1, 40, 1, 5, 6, 2, 1);
    set_valid(70);
    set_ready(60, 50);
    cycles(1200);
    for (int burst = 0; burst < 6; burst++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        nrm_ready_pct[lane] = (burst + lane) % 3 == 0 ? 0 : 100;
      end
      vrd_ready_pct = burst % 2 == 0 ? 0 : 100;
      cycles(30);
      set_ready(100, 100);
      cycles(40);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      queue_fills(lane);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      queue_bound(lane);
    end
    drain(1000, "backpressure");
  endtask

  // With peL_nrm_ready low and plain bytes at full rate, ready may stay low only once the
  // lane's normalized queue holds the outputs of 16 bytes.
  task automatic queue_fills(int lane);
    int sid;
    int waited = 0;
    int low_run = 0;
    int first;
    quiet("before the full normalized queue");
    sid = closed_stream(lane);
    set_valid(100);
    nrm_ready_pct[lane] = 0;
    first = value_bytes_in;
    for (int i = 0; i < 24; i++) begin
      source[lane].push_back('{data: plain_byte(lane), sid: 6'(sid), last: i == 23, cfg: 1'b0});
    end
    while (low_run < 8 && waited < 100) begin
      cycle();
      waited++;
      low_run = dec_ready[lane] === 1'b1 ? 0 : low_run + 1;
    end
    if (value_bytes_in - first < NRM_QUEUE) begin
      fail($sformatf("lane %0d took %0d bytes with pe%0d_nrm_ready low, fewer than its queue holds (%0d)",
                     lane, value_bytes_in - first, lane, NRM_QUEUE));
    end
    nrm_ready_pct[lane] = 100;
    wait_verdicts(4'b1111, 400, "after the full normalized queue");
  endtask

  // With gaps in decL_valid and peL_nrm_ready low, decL_ready may be 0 only while the lane's
  // queue holds at least QUEUE_LOW entries, counted from the ports: the outputs of the accepted
  // bytes not yet taken, less the word in the skid register after a stalled edge. The queue
  // never holds more than NRM_QUEUE.
  task automatic queue_bound(int lane);
    localparam int QUEUE_LOW = NRM_QUEUE - 3;
    localparam int VALUE_LENGTH = 24;
    int sid;
    int count = 0;
    int low_cycles = 0;
    int low_least = NRM_QUEUE;
    int most = 0;
    int position = 0;
    quiet("before the queue bound");
    sid = closed_stream(lane);
    valid_pct[lane] = 70;
    vrd_ready_pct = 100;
    for (int round = 0; round < 8; round++) begin
      for (int step = 0; step < 60 + pick(4, 16); step++) begin
        nrm_ready_pct[lane] = step < 40 ? 0 : 100 * (round % 2);
        while (source[lane].size() < 4) begin
          source[lane].push_back('{data: plain_byte(lane), sid: 6'(sid), last: position == VALUE_LENGTH - 1, cfg: 1'b0});
          position = (position + 1) % VALUE_LENGTH;
        end
        cycle();
        if (dec_ready[lane] !== 1'b1) begin
          low_cycles++;
          low_least = count < low_least ? count : low_least;
          if (count < QUEUE_LOW) begin
            fail($sformatf("dec%0d_ready is 0 while the lane's normalized queue holds %0d entries, fewer than %0d",
                           lane, count, QUEUE_LOW));
          end
        end
        count = expected_nrm[lane].size() - int'(nrm_valid[lane] === 1'b1 && nrm_ready[lane] !== 1'b1);
        most = count > most ? count : most;
        if (count > NRM_QUEUE) begin
          fail($sformatf("lane %0d normalized queue holds %0d entries, more than its %0d places", lane, count, NRM_QUEUE));
        end
      end
    end
    if (low_cycles == 0) begin
      fail($sformatf("dec%0d_ready never fell with pe%0d_nrm_ready low", lane, lane));
    end
    $display("queue bound: lane %0d ready low in %0d cycles, with at least %0d entries, at most %0d entries",
             lane, low_cycles, low_least, most);
    while (position != 0) begin
      source[lane].push_back('{data: plain_byte(lane), sid: 6'(sid), last: position == VALUE_LENGTH - 1, cfg: 1'b0});
      position = (position + 1) % VALUE_LENGTH;
    end
    nrm_ready_pct[lane] = 100;
    valid_pct[lane] = 100;
    wait_verdicts(4'b1111, 400, "after the queue bound");
  endtask

  // RESETS
  function automatic void reset_traffic();
    all_lanes_traffic(16, 2, 30, 1, 6, 8, 3, 1);
    set_valid(90);
    set_ready(80, 80);
  endfunction

  task automatic test_reset_block();
    logic [7:0] entries [16];
    reset_traffic();
    cycles(200);
    block_reset_with_access("in mid-transfer", 1'b0);
    cycles(150);

    // in the middle of a packet, which must be discarded
    config_mix_pct = 100;
    queue_record(1, 0, state_number(1, 0, 2, 0), record_word[1][0][state_number(1, 0, 2, 0)]);
    while (config_queue.size() > 3) cycle();
    block_reset_with_access("in the middle of a packet", 1'b0);
    cycles(150);

    // with a table write pending; the row is rewritten unchanged so either outcome leaves it intact
    copy_row(0, 1, state_number(0, 1, 1, 0), 1, entries);
    queue_bank_row(0, 1, 1, state_number(0, 1, 1, 0), entries);
    while (config_queue.size() > 0) cycle();
    block_reset_with_access("with a table write pending", 1'b0);
    cycles(200);
    drain(1000, "after block resets");
  endtask

  task automatic test_reset_switched();
    logic [7:0] entries [16];
    int earlier;
    int waited = 0;
    all_lanes_traffic(16, 6, 30, 2, 6, 6, 2, 1);
    set_traffic(2, 16, 6, 24, 1, 4, 25, 8, 2);
    set_traffic(3, 16, 6, 24, 1, 4, 25, 8, 2);
    enforce_contract = 1'b1;
    set_ready(100, 100);
    set_valid(100);
    cycles(200);

    // hold a verdict of lane 2 on the port
    gen_on[0] = 1'b0;
    gen_on[1] = 1'b0;
    gen_on[3] = 1'b0;
    wait_verdicts(4'b1011, 300, "quiet lanes before the switched reset");
    vrd_ready_pct = 0;
    while (!(pe_vrd_valid === 1'b1 && pe_vrd_lane === 2'd2 && pe_vrd_ready === 1'b0) && waited < 200) begin
      cycle();
      waited++;
    end
    if (waited >= 200) begin
      fail("no verdict of lane 2 offered within 200 cycles");
    end
    gen_on[0] = 1'b1;
    gen_on[1] = 1'b1;
    gen_on[3] = 1'b1;

    // a lane 2 bank row that the reset must drop, with pe2_nrm_ready low and a byte offered
    config_mix_pct = 100;
    for (int j = 0; j < 16; j++) entries[j] = state_number(2, 0, 2, 0);
    force_drop = 1;
    queue_bank_row(2, 0, 0, state_number(2, 0, 1, 0), entries);
    while (packet_bytes.size() < 10) cycle();
    nrm_ready_pct[2] = 0;
    earlier = packet_number;
    while (packet_number == earlier) cycle();
    if (pe_vrd_valid !== 1'b1 || pe_vrd_lane !== 2'd2 || nrm_valid[2] !== 1'b1) begin
      fail($sformatf("bench: lane 2 verdict offered %b, normalized byte offered %b when pc_sw_rst_n falls",
                     pe_vrd_valid === 1'b1 && pe_vrd_lane === 2'd2, nrm_valid[2] === 1'b1));
    end
    if (open_values(2) + open_values(3) == 0) begin
      fail("bench: no value of lanes 2 and 3 open when pc_sw_rst_n falls");
    end
    watch_ready[1] = 1'b1;
    watch_reason = "while pc_sw_rst_n reset lanes 2 and 3";
    switched_reset(RESET_CYCLES, "with offered outputs and a pending write");
    watch_ready[1] = 1'b0;

    // fill the lane 2 queues behind the kept byte and verdict before letting them drain
    set_traffic(2, 16, 1, 4, 1, 2, 6, 2, 1);
    cycles(60);
    set_ready(100, 100);
    set_traffic(2, 16, 6, 24, 1, 4, 25, 8, 2);
    cycles(300);

    // at full traffic with random readies
    set_ready(70, 70);
    cycles(100);
    if (open_values(2) + open_values(3) == 0) begin
      fail("bench: no value of lanes 2 and 3 open at the second switched reset");
    end
    switched_reset(RESET_CYCLES, "at full traffic");
    cycles(200);

    // every port taking at the second edge, with lane 2 ending a value each cycle, so that the
    // next byte and verdict of lane 2 reach the ports at that edge and must be dropped there
    gen_on[0] = 1'b0;
    gen_on[1] = 1'b0;
    set_traffic(2, 16, 1, 1, 1, 1, 0, 0, 0);
    set_traffic(3, 16, 20, 40, 2, 6, 0, 0, 0);
    enforce_contract = 1'b0;
    set_ready(100, 100);
    set_valid(100);
    cycles(60);
    waited = 0;
    while (!(expected_vrd[2].size() >= 2 && expected_nrm[2].size() >= 2 && expected_nrm[3].size() >= 2) && waited < 100) begin
      cycle();
      waited++;
    end
    switched_reset(RESET_CYCLES, "with every port ready");
    enforce_contract = 1'b1;
    if (!second_edge_nrm_free[2] || !second_edge_nrm_free[3] || !second_edge_vrd_free) begin
      fail($sformatf("bench: at the second edge after pc_sw_rst_n fell, free ports with outputs owed: pe2_nrm %b, pe3_nrm %b, pe_vrd %b",
                     second_edge_nrm_free[2], second_edge_nrm_free[3], second_edge_vrd_free));
    end
    all_lanes_traffic(16, 6, 30, 2, 6, 6, 2, 1);
    cycles(100);
    ends_during_switched_reset();
    queued_during_switched_reset(0, 3);
    queued_during_switched_reset(0, 6);
    queued_during_switched_reset(50, 6);
    order_after_switched_reset();
    all_lanes_traffic(16, 6, 30, 2, 6, 6, 2, 1);
    cycles(100);
    drain(1000, "after switched resets");
  endtask

  // A lane 1 value ends a few edges before pc_sw_rst_n rises, at each distance in turn, so that
  // its verdict meets the last cycles of the reset. Verdicts of lanes 0, 2 and 1 formed one edge
  // apart after the reset, while the port waits, must still leave in that order. They are formed
  // 70 cycles after the reset, because the order check allows for bytes held at the ingress
  // within 64 cycles of a low ready.
  task automatic order_after_switched_reset();
    int sids [3];
    int second_sid;
    quiet("before the verdicts around a switched reset release");
    set_valid(100);
    for (int lane = 0; lane <= 2; lane++) begin
      sids[lane] = closed_stream(lane);
    end
    second_sid = -1;
    for (int sid = STREAMS - 1; sid >= 0 && second_sid < 0; sid--) begin
      if (!stream_open[0][sid] && sid != sids[0]) begin
        second_sid = sid;
      end
    end
    for (int lead = 1; lead <= 8; lead++) begin
      vrd_ready_pct = 100;
      next_sw_rst_n = 1'b0;
      cycles(RESET_CYCLES + 4 - lead);
      source[1].push_back('{data: plain_byte(1), sid: 6'(sids[1]), last: 1'b1, cfg: 1'b0});
      cycles(lead);
      next_sw_rst_n = 1'b1;
      wait_ready(4'b1100, RESET_CYCLES, "on lanes 2 and 3 after a switched reset with a lane 1 value ending");
      cycles(70);
      vrd_ready_pct = 0;

      // two lane 0 verdicts fill the port register and its skid register, so that the lane 2 and
      // lane 1 verdicts both wait in their queues
      source[0].push_back('{data: plain_byte(0), sid: 6'(sids[0]), last: 1'b1, cfg: 1'b0});
      source[0].push_back('{data: plain_byte(0), sid: 6'(second_sid), last: 1'b1, cfg: 1'b0});
      cycles(2);
      source[2].push_back('{data: plain_byte(2), sid: 6'(sids[2]), last: 1'b1, cfg: 1'b0});
      cycle();
      source[1].push_back('{data: plain_byte(1), sid: 6'(sids[1]), last: 1'b1, cfg: 1'b0});
      cycles(12);
      vrd_ready_pct = 100;
      wait_verdicts(4'b1111, 100, "after the verdicts around a switched reset release");
    end
  endtask

  // Lanes 0 and 1 end a value at the same edge while lanes 2 and 3 are reset, with the verdict
  // port empty, so that the lane 0 verdict goes to the port and the lane 1 verdict is queued.
  // The port then stays busy past the reset, and both must still leave in order, followed by
  // verdicts of every lane.
  task automatic ends_during_switched_reset();
    int sids [2];
    quiet("before the value ends during a switched reset");
    for (int lane = 0; lane < 2; lane++) begin
      sids[lane] = closed_stream(lane);
    end
    set_valid(100);
    vrd_ready_pct = 0;
    for (int lane = 0; lane < 2; lane++) begin
      source[lane].push_back('{data: plain_byte(lane), sid: 6'(sids[lane]), last: 1'b1, cfg: 1'b0});
    end
    next_sw_rst_n = 1'b0;
    cycles(RESET_CYCLES + 4);
    next_sw_rst_n = 1'b1;
    wait_ready(4'b1100, RESET_CYCLES, "on lanes 2 and 3 after the switched reset with lanes 0 and 1 ending values");
    cycles(20);
    vrd_ready_pct = 100;
    wait_verdicts(4'b1111, 100, "after the value ends during a switched reset");
  endtask

  // Lanes 0 and 1 end one-byte values on several streams while lanes 2 and 3 are reset, so that
  // with the skid register full some of them stay queued across the release, and then lane 2
  // ends a value ahead of a lane 1 value and then a lane 0 value behind a waiting port.
  task automatic queued_during_switched_reset(int port_pct, int lane1_ends);
    int sids [LANES][$];
    quiet("before the values queued during a switched reset");
    for (int lane = 0; lane <= 2; lane++) begin
      for (int sid = 0; sid < STREAMS && sids[lane].size() < 6; sid++) begin
        if (!stream_open[lane][sid]) begin
          sids[lane].push_back(sid);
        end
      end
    end
    set_valid(100);
    vrd_ready_pct = port_pct;
    next_sw_rst_n = 1'b0;
    cycles(3);
    for (int i = 0; i < lane1_ends; i++) begin
      source[1].push_back('{data: plain_byte(1), sid: 6'(sids[1][i]), last: 1'b1, cfg: 1'b0});
    end
    for (int i = 0; i < 3; i++) begin
      source[0].push_back('{data: plain_byte(0), sid: 6'(sids[0][i]), last: 1'b1, cfg: 1'b0});
    end
    cycles(RESET_CYCLES + 1);
    vrd_ready_pct = 0;
    next_sw_rst_n = 1'b1;
    wait_ready(4'b1100, RESET_CYCLES, "on lanes 2 and 3 after a switched reset with values queued");

    // Lane 2's ready must have been 1 for the scoreboard's order window before its value ends.
    cycles(70);
    source[2].push_back('{data: plain_byte(2), sid: 6'(sids[2][0]), last: 1'b1, cfg: 1'b0});
    cycle();
    source[1].push_back('{data: plain_byte(1), sid: 6'(sids[1][0]), last: 1'b1, cfg: 1'b0});
    cycle();
    source[0].push_back('{data: plain_byte(0), sid: 6'(sids[0][0]), last: 1'b1, cfg: 1'b0});
    cycles(12);
    vrd_ready_pct = 100;
    wait_verdicts(4'b1111, 100, "after the values queued during a switched reset");
  endtask

  task automatic test_reset_both();
    reset_traffic();
    cycles(200);

    // together
    block_reset_with_access("together with pc_sw_rst_n", 1'b1);
    cycles(150);

    // pc_sw_rst_n held past rst_n
    next_sw_rst_n = 1'b0;
    next_rst_n = 1'b0;
    cycles(RESET_CYCLES);
    check_outputs_zero();
    next_rst_n = 1'b1;
    wait_ready(4'b0011, RESET_CYCLES, "on lanes 0 and 1 with pc_sw_rst_n still low");
    cycles(4);
    next_sw_rst_n = 1'b1;
    wait_ready(4'b1100, RESET_CYCLES, "on lanes 2 and 3 after pc_sw_rst_n rose");
    cycles(150);

    // pc_sw_rst_n first, rst_n three cycles later, both released together
    next_sw_rst_n = 1'b0;
    cycles(3);
    block_reset_with_access("three cycles into pc_sw_rst_n", 1'b1);
    cycles(200);
    drain(1000, "after combined resets");
  endtask

  // POWER
  task automatic finish_values(int limit, string what);
    int waited = 0;
    bit open_left = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      gen_finish[lane] = 1'b1;
    end
    while (open_left && waited < limit) begin
      cycle();
      waited++;
      open_left = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        open_left |= current_stream[lane] >= 0 || source[lane].size() > 0;
      end
    end
    if (open_left) begin
      fail($sformatf("%s: values still open after %0d cycles", what, limit));
    end
    drain(limit, what);
    for (int lane = 0; lane < LANES; lane++) begin
      gen_finish[lane] = 1'b0;
    end
  endtask

  task automatic scan_clamp_check();
    wait_ready(4'b1100, 8, "before the scan-mode clamp check");

    // traffic in test mode, where every clamp follows pc_sw_iso at 0 and must pass its data
    next_scan_mode = 1'b1;
    all_lanes_traffic(16, 2, 12, 2, 4, 6, 2, 1);
    cycles(300);
    finish_values(2000, "traffic with scan_mode = 1");
    next_iso = 1'b1;
    cycle();
    if (dec_ready[2] !== 1'b0 || dec_ready[3] !== 1'b0 || scan_out[SCAN_PORTS-1:SWITCHED_SCAN_FIRST] !== '0) begin
      fail("with scan_mode = 1 the lane 2 and 3 outputs did not follow pc_sw_iso within the cycle");
    end
    next_iso = 1'b0;
    cycle();
    if (dec_ready[2] !== 1'b1 || dec_ready[3] !== 1'b1) begin
      fail("with scan_mode = 1 dec2_ready and dec3_ready did not return within the cycle that pc_sw_iso fell");
    end
    next_scan_mode = 1'b0;
    cycles(4);
  endtask

  task automatic test_power();
    int waited = 0;
    set_ready(100, 100);
    set_valid(100);
    scan_clamp_check();
    set_traffic(0, 16, 4, 30, 2, 6, 4, 1, 1);
    set_traffic(1, 16, 4, 30, 2, 6, 4, 1, 1);
    set_traffic(2, 16, 12, 40, 2, 4, 20, 4, 1);
    set_traffic(3, 16, 12, 40, 2, 4, 20, 4, 1);
    enforce_contract = 1'b1;
    cycles(250);

    // lanes 2 and 3 stop with streams suspended mid-value
    valid_pct[2] = 0;
    valid_pct[3] = 0;
    cycles(1);
    if (open_values(2) + open_values(3) == 0) begin
      fail("bench: no value of lanes 2 and 3 left open");
    end
    for (int i = 0; i < 60; i++) begin
      cycle();
      if (pc_sw_idle !== 1'b0) begin
        fail($sformatf("pc_sw_idle is 1 with %0d values of lanes 2 and 3 open", open_values(2) + open_values(3)));
      end
    end

    // finish every open value, then wait for idle
    for (int lane = 2; lane < LANES; lane++) begin
      gen_finish[lane] = 1'b1;
      valid_pct[lane] = 100;
    end
    while ((current_stream[2] >= 0 || current_stream[3] >= 0 || source[2].size() > 0 || source[3].size() > 0) && waited < 2000) begin
      cycle();
      waited++;
    end
    waited = 0;
    while (pc_sw_idle !== 1'b1 && waited < 40) begin
      cycle();
      waited++;
    end
    if (pc_sw_idle !== 1'b1) begin
      fail("pc_sw_idle did not rise within 40 cycles of the last byte of lanes 2 and 3");
    end

    // isolation and power off
    valid_pct[2] = 0;
    valid_pct[3] = 0;
    gen_finish[2] = 1'b0;
    gen_finish[3] = 1'b0;
    next_iso = 1'b1;
    cycles(2);
    next_sw_rst_n = 1'b0;
    queue_record(2, 0, state_number(2, 0, 2, 0), 32'h0ff0_0002);
    queue_accept_word(3, 1, 0, 32'hffff_ffff);
    queue_record(1, 1, state_number(1, 1, 1, 0), 32'h0ff0_0001);
    queue_class_entry("e", map_class["e"]);
    wait_config(300, "writes while lanes 2 and 3 are off");
    valid_pct[2] = 100;
    valid_pct[3] = 100;
    cycles(100);

    // power up, reload and resume
    valid_pct[2] = 0;
    valid_pct[3] = 0;
    next_sw_rst_n = 1'b1;
    cycle();
    next_iso = 1'b0;
    wait_ready(4'b1100, RESET_CYCLES + 2, "on lanes 2 and 3 after power-up");
    for (int lane = 2; lane < LANES; lane++) begin
      reset_generator(lane);
      queue_lane_tables(lane, 1);
      lane_variant[lane] = 1;
    end
    wait_config(3000, "reload of lanes 2 and 3");
    valid_pct[2] = 100;
    valid_pct[3] = 100;
    cycles(400);
    drain(1000, "after power-up");
  endtask

  // FULL TABLE RUN
  task automatic test_full_tables();
    int start = edge_count;
    int missing = 0;
    int accepting = 0;
    set_ready(100, 100);
    set_valid(100);
    config_mix_pct = 100;
    queue_full_tables();
    drain(cycle_limit, "full table load");
    wait_ready(4'b1111, 40, "after the full table load");
    $display("full_tables: tables loaded in %0d cycles", edge_count - start);
    collect_class_members();

    // one value ending in each state of each engine
    for (int lane = 0; lane < LANES; lane++) begin
      for (int state = 0; state < 256; state++) begin
        for (int engine = 0; engine < 2; engine++) begin
          queue_directed_value(lane, engine, 8'(state));
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int engine = 0; engine < 2; engine++) begin
        for (int state = 0; state < 256; state++) begin
          final_seen[lane][engine][state] = 1'b0;
        end
      end
    end
    all_lanes_traffic(16, 2, 12, 1, 6, 0, 0, 0);
    start = edge_count;
    wait_directed(20000, "directed values");
    finish_values(400, "directed values");
    $display("full_tables: directed values sent in %0d cycles", edge_count - start);

    // random values over the same tables
    all_lanes_traffic(STREAMS, 1, 40, 1, 8, 10, 3, 2);
    enforce_contract = 1'b1;
    cycles(1000);
    drain(1000, "random values");

    for (int lane = 0; lane < LANES; lane++) begin
      for (int engine = 0; engine < 2; engine++) begin
        for (int state = 0; state < 256; state++) begin
          missing += int'(!final_seen[lane][engine][state]);
          accepting += int'(final_seen[lane][engine][state] && accept_flag[lane][engine][state]);
        end
      end
    end
    if (missing > 0) begin
      fail($sformatf("bench: %0d final states of the eight engines never reached", missing));
    end
    $display("full_tables: %0d of %0d final states reached, %0d of them accepting", LANES * 512 - missing, LANES * 512, accepting);
  endtask

  // TABS
  string tab_value [$];

  function automatic void text_bytes(string text, output logic [7:0] bytes [$]);
    bytes.delete();
    for (int i = 0; i < text.len(); i++) begin
      bytes.push_back(text[i]);
    end
  endfunction

  // Each case is checked against the bench model before it is sent, so that a fault of the model
  // shows apart from a fault of the block.
  function automatic void add_tab_case(string value, string normalized, logic [2:0] flags);
    logic [7:0] bytes [$];
    logic [7:0] wanted [$];
    logic [7:0] result [$];
    logic [2:0] result_flags;
    text_bytes(value, bytes);
    text_bytes(normalized, wanted);
    model_value(bytes, result, result_flags);
    if (!same_bytes(result, wanted) || result_flags != flags) begin
      fail($sformatf("bench: model gives %s flags %b for tab case %s, the rule %s flags %b",
                     byte_text(result), result_flags, byte_text(bytes), byte_text(wanted), flags));
    end
    tab_value.push_back(value);
  endfunction

  function automatic void tab_cases();
    // plain tabs at the first, a middle and the last byte
    add_tab_case("\t", "\t", 3'b000);
    add_tab_case("\tab", "\tab", 3'b000);
    add_tab_case("a\tb", "a\tb", 3'b000);
    add_tab_case("ab\t", "ab\t", 3'b000);
    add_tab_case("A\t\tZ", "a\t\tz", 3'b000);
    add_tab_case("%25\t", "%\t", 3'b100);

    // decoded tabs
    add_tab_case("%09", "\t", 3'b001);
    add_tab_case("a%09b", "a\tb", 3'b001);
    add_tab_case("\t%09", "\t\t", 3'b001);
    add_tab_case("%09\t", "\t\t", 3'b001);
    add_tab_case("%0%09", "\t", 3'b011);

    // tabs that break an escape
    add_tab_case("a%4\t", "a\t", 3'b010);
    add_tab_case("a%4\tb", "a\tb", 3'b010);
    add_tab_case("%0\t", "\t", 3'b010);
    add_tab_case("%0\tx", "\tx", 3'b010);
    add_tab_case("%\t", "\t", 3'b010);
    add_tab_case("%\t%", "\t%", 3'b010);
    add_tab_case("%0\t%09", "\t\t", 3'b011);

    // other control bytes beside a tab
    add_tab_case("\t\001", "\t\001", 3'b001);
    add_tab_case("\010\t", "\010\t", 3'b001);
    add_tab_case("\t\012", "\t\012", 3'b001);
    add_tab_case("\013\t", "\013\t", 3'b001);
    add_tab_case("\t\031", "\t\031", 3'b001);
    add_tab_case("\t\177", "\t\177", 3'b001);
    add_tab_case("%4\001\t", "\001\t", 3'b011);
  endfunction

  function automatic void send_tab_case(int lane, int sid, int number);
    logic [7:0] bytes [$];
    text_bytes(tab_value[number], bytes);
    send_value(lane, sid, bytes);
  endfunction

  // Every case opens in its own stream, and the lane then takes one byte of each open stream in
  // turn, so that escape state and flags pass through the context store between bytes.
  function automatic void interleave_tab_cases(int lane, int first_sid, int rotate);
    int count = tab_value.size();
    int position [$];
    int number;
    int sent = 1;
    for (int i = 0; i < count; i++) begin
      position.push_back(0);
    end
    while (sent > 0) begin
      sent = 0;
      for (int i = 0; i < count; i++) begin
        number = (i + rotate) % count;
        if (position[i] < tab_value[number].len()) begin
          source[lane].push_back('{data: tab_value[number][position[i]], sid: 6'((first_sid + i) % STREAMS),
                                   last: position[i] == tab_value[number].len() - 1, cfg: 1'b0});
          position[i]++;
          sent++;
        end
      end
    end
  endfunction

  function automatic logic [7:0] tab_byte(int lane);
    int roll = pick(0, 99);
    if (roll < 30) return TAB;
    if (roll < 40) return control_byte();
    if (roll < 50) return "%";
    if (roll < 65) return hex_char(4'(pick(0, 15)));
    return plain_byte(lane);
  endfunction

  // Random values rich in tabs, escaped tabs and escapes broken by a tab, for the generator.
  function automatic void queue_tab_values(int lane, int count);
    int length;
    int position;
    logic [7:0] value [$];
    for (int n = 0; n < count; n++) begin
      length = pick(1, 12);
      value.delete();
      while (value.size() < length) begin
        case (pick(0, 5))
          0: begin
            value.push_back("%");
            value.push_back("0");
            value.push_back("9");
          end
          1: begin
            value.push_back("%");
            value.push_back(hex_char(4'(pick(0, 15))));
            value.push_back(TAB);
          end
          2: begin
            value.push_back("%");
            value.push_back(TAB);
          end
          default: value.push_back(tab_byte(lane));
        endcase
      end
      for (position = 0; position < length; position++) begin
        directed_bytes[lane].push_back(value[position]);
      end
      directed_length[lane].push_back(length);
    end
  endfunction

  task automatic test_htab();
    int start;
    set_ready(100, 100);
    set_valid(100);
    check_nrm_latency = 1'b1;
    tab_cases();

    // a lone tab on each lane, at the stated latencies
    for (int lane = 0; lane < LANES; lane++) begin
      lone_value(lane, 20 + lane, TAB);
    end

    // each case alone, on a lane of its own
    for (int i = 0; i < tab_value.size(); i++) begin
      send_tab_case(i % LANES, i, i);
      wait_verdicts(4'b1111, 60, $sformatf("tab case %0d", i));
    end

    // each case on every lane at once
    for (int i = 0; i < tab_value.size(); i++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        send_tab_case(lane, 32 + i, i);
      end
    end
    wait_verdicts(4'b1111, 600, "tab cases on every lane");

    // every case in its own stream, interleaved byte by byte, on every lane
    for (int lane = 0; lane < LANES; lane++) begin
      interleave_tab_cases(lane, 16 * lane, 7 * lane);
    end
    wait_verdicts(4'b1111, 1000, "interleaved tab cases");

    // random values rich in tabs over eight streams a lane
    for (int lane = 0; lane < LANES; lane++) begin
      queue_tab_values(lane, 100);
    end
    all_lanes_traffic(8, 1, 12, 1, 3, 0, 0, 0);
    enforce_contract = 1'b1;
    start = edge_count;
    wait_directed(3000, "tab values");
    finish_values(400, "tab values");
    check_nrm_latency = 1'b0;
    $display("htab: %0d cases checked against the rule, tab values sent in %0d cycles", tab_value.size(), edge_count - start);
  endtask

  // LANE CONTROL
  localparam logic [3:0] CFG_CONTROL = 4'h5;

  function automatic logic [7:0] control_header(int lane);
    return {2'b00, 2'(lane), CFG_CONTROL};
  endfunction

  function automatic void queue_lane_control(int lane, logic [7:0] control);
    queue_bytes('{control_header(lane), control});
  endfunction

  function automatic void queue_config_byte(logic [7:0] value, bit last);
    config_queue.push_back('{data: value, sid: 6'(pick(0, 63)), last: last, cfg: 1'b1});
  endfunction

  task automatic wait_config_sent(int limit, string what);
    int waited = 0;
    while (config_queue.size() > 0 && waited < limit) begin
      cycle();
      waited++;
    end
    if (config_queue.size() > 0) begin
      fail($sformatf("%s: %0d configuration bytes unsent after %0d cycles", what, config_queue.size(), limit));
    end
  endtask

  task automatic wait_idle(string what);
    int waited = 0;
    while (pc_sw_idle !== 1'b1 && waited < 40) begin
      cycle();
      waited++;
    end
    if (pc_sw_idle !== 1'b1) begin
      fail($sformatf("pc_sw_idle did not rise within 40 cycles %s", what));
    end
  endtask

  task automatic set_lane_control(int lane, logic [7:0] control);
    queue_lane_control(lane, control);
    wait_config(100, $sformatf("lane control write %02h into lane %0d", control, lane));
  endtask

  task automatic wait_packet_end(int limit, string what);
    int earlier = packet_number;
    int waited = 0;
    while (packet_number == earlier && waited < limit) begin
      cycle();
      waited++;
    end
    if (packet_number == earlier) begin
      fail($sformatf("%s: no packet ended within %0d cycles", what, limit));
    end
  endtask

  // A plain tab, a decoded tab, a tab that breaks an escape and a tab beside a double escape, each a
  // value of its own on every lane. The flags are worked out from the setting that the case states,
  // and the bench model must hold the same setting, so that the scoreboard holds the block to it.
  task automatic probe_tabs(bit [LANES-1:0] plain, string what);
    string values [4] = '{"\t", "%09", "%4\t", "a\tB%25"};
    logic [2:0] stated [4] = '{3'b000, 3'b001, 3'b010, 3'b100};
    logic [7:0] bytes [$];
    logic [7:0] result [$];
    logic [2:0] flags;
    logic [2:0] wanted;
    int sid;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_tab_plain[lane] !== plain[lane]) begin
        fail($sformatf("bench: model holds tab_plain %b on lane %0d %s, the case %b", lane_tab_plain[lane], lane, what, plain[lane]));
      end
      sid = closed_stream(lane);
      for (int i = 0; i < 4; i++) begin
        text_bytes(values[i], bytes);
        model_value(bytes, result, flags, plain[lane]);
        wanted = stated[i] | 3'(!plain[lane]);
        if (flags !== wanted) begin
          fail($sformatf("bench: model gives flags %b for %s with tab_plain %b, the rule %b", flags, byte_text(bytes), plain[lane], wanted));
        end
        send_value(lane, sid, bytes);
      end
    end
    wait_verdicts(4'b1111, 200, what);
  endtask

  // One packet on quiet lanes, counting the cycles in which the given lane, lane 0 and pc_sw_idle are
  // low. Lanes that the packet does not pause must stay ready throughout.
  task automatic watch_packet(logic [7:0] bytes [$], int lane, bit pauses, output int lane_low, output int zero_low,
                              output int idle_low);
    string what = $sformatf("packet %s", byte_text(bytes));
    quiet({"before ", what});
    wait_idle({"before ", what});
    for (int other = 0; other < LANES; other++) begin
      watch_ready[other] = !pauses || (other != 0 && other != lane);
    end
    watch_reason = {"for ", what};
    lane_low = 0;
    zero_low = 0;
    idle_low = 0;
    queue_bytes(bytes);
    repeat (32) begin
      cycle();
      lane_low += int'(dec_ready[lane] !== 1'b1);
      zero_low += int'(dec_ready[0] !== 1'b1);
      idle_low += int'(pc_sw_idle !== 1'b1);
    end
    for (int other = 0; other < LANES; other++) begin
      watch_ready[other] = 1'b0;
    end
    wait_config(1, what);
  endtask

  // T1: reserved control bits are ignored. Every control byte gives the same pause on its lane and
  // lane 0, and the same dip of pc_sw_idle, as 0x00 does, and only bit 0 lands.
  task automatic control_byte_reserved(ref bit [LANES-1:0] setting);
    logic [7:0] controls [5] = '{8'h00, 8'hff, 8'hfe, 8'h03, 8'h01};
    int lane_low [5];
    int zero_low [5];
    int idle_low [5];
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 5; i++) begin
        watch_packet('{control_header(lane), controls[i]}, lane, 1'b1, lane_low[i], zero_low[i], idle_low[i]);
        setting[lane] = controls[i][0];
        probe_tabs(setting, $sformatf("after control byte %02h into lane %0d", controls[i], lane));
        if (lane_low[i] != lane_low[0] || zero_low[i] != zero_low[0] || idle_low[i] != idle_low[0]) begin
          fail($sformatf("control byte %02h into lane %0d: dec%0d_ready low %0d cycles, dec0_ready %0d, pc_sw_idle %0d; control byte 00: %0d, %0d, %0d",
                         controls[i], lane, lane, lane_low[i], zero_low[i], idle_low[i], lane_low[0], zero_low[0], idle_low[0]));
        end
      end
      if (lane_low[0] == 0 || zero_low[0] == 0) begin
        fail($sformatf("a lane control write into lane %0d did not pause it or lane 0", lane));
      end
      if (lane < 2 && idle_low[0] != 0) begin
        fail($sformatf("pc_sw_idle fell for a lane control write into lane %0d", lane));
      end
      $display("lane control: write into lane %0d pauses it %0d cycles and lane 0 %0d, pc_sw_idle low %0d",
               lane, lane_low[0], zero_low[0], idle_low[0]);
    end
  endtask

  // Packets that the header or the length drop: no lane pauses, pc_sw_idle stays 1, one drop pulse
  // each, and the control byte, which would flip the rule, does not land.
  task automatic control_drops(bit [LANES-1:0] setting);
    logic [7:0] flip;
    logic [7:0] header;
    logic [7:0] packets [5][$];
    int lane_low;
    int zero_low;
    int idle_low;
    int drops = drop_count;
    for (int lane = 0; lane < LANES; lane++) begin
      flip = {7'h00, !setting[lane]};
      header = control_header(lane);
      packets[0] = '{header};
      packets[1] = '{header, flip, flip};
      packets[2] = '{header | 8'h40, flip};
      packets[3] = '{header | 8'h80, flip};
      packets[4] = '{header | 8'hc0, flip};
      for (int i = 0; i < 5; i++) begin
        watch_packet(packets[i], lane, 1'b0, lane_low, zero_low, idle_low);
        if (idle_low != 0) begin
          fail($sformatf("pc_sw_idle fell for the dropped packet %s", byte_text(packets[i])));
        end
      end
    end
    if (drop_count - drops != 5 * LANES) begin
      fail($sformatf("%0d drop pulses for %0d dropped lane control packets", drop_count - drops, 5 * LANES));
    end
  endtask

  // One lane at a time takes tab-rich values over four streams, one byte of each in turn, while lane
  // 0 carries lane control packets that flip its rule, with random reserved bits. The writes must
  // meet both a byte taken at the edge after the packet and a value open across the pause.
  task automatic control_in_traffic(ref bit [LANES-1:0] setting);
    int bytes_before;
    int open_before;
    for (int lane = 0; lane < LANES; lane++) begin
      quiet("before lane control writes in traffic");
      bytes_before = boundary_bytes;
      open_before = boundary_open;
      queue_tab_values(lane, 40);
      set_traffic(lane, 4, 1, 12, 1, 1, 0, 0, 0);
      switch_mode[lane] = 1;
      config_mix_pct = 50;
      for (int write = 0; write < 6; write++) begin
        cycles(pick(6, 20));
        setting[lane] = !setting[lane];
        set_lane_control(lane, {7'(random_word()), setting[lane]});
      end
      wait_directed(2000, "tab values beside lane control writes");
      finish_values(400, "tab values beside lane control writes");
      config_mix_pct = 100;
      if (boundary_bytes - bytes_before < 3 || boundary_open - open_before < 3) begin
        fail($sformatf("bench: of 6 writes into lane %0d, %0d met a byte at the edge after the packet and %0d an open value",
                       lane, boundary_bytes - bytes_before, boundary_open - open_before));
      end
    end
  endtask

  // Every lane at full traffic over eight streams, with lane control writes at random among table
  // packets that rewrite an entry unchanged, all in packet order.
  task automatic control_in_all_lanes(ref bit [LANES-1:0] setting);
    int lane;
    logic [7:0] state;
    for (int other = 0; other < LANES; other++) begin
      queue_tab_values(other, 60);
    end
    all_lanes_traffic(8, 1, 12, 1, 3, 4, 2, 2);
    enforce_contract = 1'b1;
    config_mix_pct = 50;
    for (int write = 0; write < 24; write++) begin
      cycles(pick(4, 30));
      lane = pick(0, LANES - 1);
      setting[lane] = chance(50);
      queue_lane_control(lane, {7'(random_word()), setting[lane]});
      if (write % 4 == 3) begin
        state = state_number(lane, 0, 2, lane_variant[lane]);
        queue_record(lane, 0, state, record_word[lane][0][state]);
        queue_class_entry("e", map_class["e"]);
      end
    end
    wait_config(400, "lane control writes on every lane");
    wait_directed(3000, "tab values on every lane");
    finish_values(400, "tab values on every lane");
    enforce_contract = 1'b0;
    config_mix_pct = 100;
  endtask

  // Lane 0 value bytes, and cycles without a byte, between a packet's header and its control byte.
  // A value of lane 0 that is open across the packet takes the new rule after the pause.
  task automatic control_split_by_values(int lane, ref bit [LANES-1:0] setting);
    int lone = closed_stream(0);
    int open;
    stream_open[0][lone] = 1'b1;
    open = closed_stream(0);
    stream_open[0][lone] = 1'b0;
    setting[lane] = !setting[lane];
    queue_config_byte(control_header(lane), 1'b0);
    wait_config_sent(20, "lane control header");
    source[0].push_back('{data: TAB, sid: 6'(lone), last: 1'b1, cfg: 1'b0});
    source[0].push_back('{data: "a", sid: 6'(open), last: 1'b0, cfg: 1'b0});
    source[0].push_back('{data: TAB, sid: 6'(open), last: 1'b0, cfg: 1'b0});
    wait_verdicts(4'b0001, 40, "lane 0 values inside a lane control packet");
    valid_pct[0] = 0;
    cycles(3);
    valid_pct[0] = 100;
    queue_config_byte({7'h00, setting[lane]}, 1'b1);
    wait_config(40, "lane control packet split by value bytes");
    source[0].push_back('{data: "b", sid: 6'(open), last: 1'b1, cfg: 1'b0});
  endtask

  // A lane control packet whose first byte transfers in the first cycle of dec0_ready after rst_n.
  task automatic control_after_block_reset(ref bit [LANES-1:0] setting);
    int waited = 0;
    next_rst_n = 1'b0;
    cycle();
    queue_lane_control(2, 8'h00);
    cycles(RESET_CYCLES - 1);
    check_outputs_zero();
    next_rst_n = 1'b1;
    while (dec_ready[0] !== 1'b1 && waited < RESET_CYCLES + 2) begin
      cycle();
      waited++;
    end
    if (packet_bytes.size() != 1) begin
      fail("the lane control header did not transfer in the first cycle of dec0_ready after rst_n");
    end
    wait_config(40, "lane control packet at the end of rst_n");
    wait_ready(4'b1111, RESET_CYCLES, "after a lane control packet at the end of rst_n");
    setting = 4'b1011;
  endtask

  // A lane 3 control byte in the first cycle of dec3_ready after pc_sw_rst_n, its header taken while
  // the reset was low.
  task automatic control_after_switched_reset(ref bit [LANES-1:0] setting);
    int earlier;
    int waited = 0;
    next_sw_rst_n = 1'b0;
    cycles(2);
    config_wait_lane = 3;
    queue_lane_control(3, 8'h00);
    cycles(RESET_CYCLES);
    if (packet_bytes.size() != 1) begin
      fail("bench: the lane 3 control header was not taken while pc_sw_rst_n was low");
    end
    earlier = packet_number;
    next_sw_rst_n = 1'b1;
    while (dec_ready[3] !== 1'b1 && waited < RESET_CYCLES + 2) begin
      cycle();
      waited++;
    end
    if (packet_number != earlier + 1) begin
      fail("bench: the lane 3 control byte did not transfer in the first cycle of dec3_ready after pc_sw_rst_n");
    end
    config_wait_lane = -1;
    wait_config(40, "lane control byte at the end of pc_sw_rst_n");
    setting[3:2] = 2'b01;
  endtask

  // Power-down and power-up of lanes 2 and 3 in the stated order, with writes into them dropped
  // while they are off.
  task automatic control_power_cycle(ref bit [LANES-1:0] setting);
    wait_idle("before power-down");
    next_iso = 1'b1;
    cycles(2);
    next_sw_rst_n = 1'b0;
    queue_lane_control(2, 8'h00);
    queue_lane_control(3, 8'h01);
    wait_config(100, "lane control writes while lanes 2 and 3 are off");
    cycles(40);
    next_sw_rst_n = 1'b1;
    cycle();
    next_iso = 1'b0;
    wait_ready(4'b1100, RESET_CYCLES + 2, "on lanes 2 and 3 after power-up");
    for (int lane = 2; lane < LANES; lane++) begin
      queue_lane_tables(lane, lane_variant[lane]);
    end
    wait_config(3000, "reload of lanes 2 and 3");
    setting[3:2] = 2'b11;
  endtask

  // The lane ends a one-byte value at every edge, each in an accepting state of engine 1, while
  // lane 0 rewrites that state's record, clears and restores its accept flag, restores the record,
  // points the start row's entry for the byte elsewhere and back, and rewrites the accepting state's
  // own row unchanged.
  // The value taken at the edge after each packet must report the old entry, and every later one the
  // new. A lane control write whose control byte is the number of engine 0's accepting state
  // follows, and values that end in that state must still report its own record, so that a lane
  // control write that also reached a table shows.
  task automatic write_boundary(int lane, ref bit [LANES-1:0] setting);
    int variant = lane_variant[lane];
    logic [7:0] member = 8'h00;
    logic [7:0] final_state = 8'h00;
    logic [7:0] target = state_number(lane, 0, 2, variant);
    logic [31:0] record;
    logic [31:0] flags;
    logic [4:0] class_value;
    logic [7:0] entries [16];
    int bytes_before = boundary_bytes;
    for (int value = "a"; value <= "z" && member == 8'h00; value++) begin
      final_state = next_state[lane][1][8'h00][map_class[value]];
      if (accept_flag[lane][1][final_state]) begin
        member = 8'(value);
      end
    end
    if (member == 8'h00 || !accept_flag[lane][0][target]) begin
      fail($sformatf("bench: no one-byte value ends in an accepting state of lane %0d engine 1", lane));
      return;
    end
    record = record_word[lane][1][final_state];
    flags = accept_word(lane, 1, int'(final_state[7:5]));
    config_mix_pct = 50;
    for (int i = 0; i < 320; i++) begin
      source[lane].push_back('{data: member, sid: 6'(i), last: 1'b1, cfg: 1'b0});
    end
    cycles(4);
    queue_record(lane, 1, final_state, ~record);
    wait_config(60, "record write beside one-byte values");
    flags[final_state[4:0]] = 1'b0;
    queue_accept_word(lane, 1, int'(final_state[7:5]), flags);
    wait_config(60, "accept word write beside one-byte values");
    flags[final_state[4:0]] = 1'b1;
    queue_accept_word(lane, 1, int'(final_state[7:5]), flags);
    wait_config(60, "accept word restore beside one-byte values");
    queue_record(lane, 1, final_state, record);
    wait_config(60, "record restore beside one-byte values");
    class_value = map_class[member];
    copy_row(lane, 1, 8'h00, int'(class_value[4]), entries);
    entries[class_value[3:0]] = 8'h00;
    queue_bank_row(lane, 1, int'(class_value[4]), 8'h00, entries);
    wait_config(60, "bank row write beside one-byte values");
    entries[class_value[3:0]] = final_state;
    queue_bank_row(lane, 1, int'(class_value[4]), 8'h00, entries);
    wait_config(60, "bank row restore beside one-byte values");
    copy_row(lane, 1, final_state, 0, entries);
    queue_bank_row(lane, 1, 0, final_state, entries);
    wait_config(60, "unchanged bank row of the accepting state beside one-byte values");
    wait_verdicts(4'b1111, 300, "one-byte values beside table writes");
    if (boundary_bytes - bytes_before < 7) begin
      fail($sformatf("bench: %0d of 7 table writes into lane %0d met a byte at the edge after the packet",
                     boundary_bytes - bytes_before, lane));
    end

    setting[lane] = target[0];
    set_lane_control(lane, target);
    for (int i = 0; i < 8; i++) begin
      send_value(lane, 8 + i, '{pattern_char(lane, variant, 0), pattern_char(lane, variant, 1)});
    end
    wait_verdicts(4'b1111, 100, "values that end in the state named by a lane control byte");
    config_mix_pct = 100;
  endtask

  // Each step ends with the rule stated for every lane, which the tab values then check.
  task automatic lane_control_step(int step, ref bit [LANES-1:0] setting);
    case (step)
      1: control_byte_reserved(setting);
      2: control_drops(setting);

      // writes into isolated lanes 2 and 3 are dropped, one into lane 1 beside them is made
      3: begin
        wait_idle("before the writes into isolated lanes");
        next_iso = 1'b1;
        cycles(2);
        queue_lane_control(2, {7'h00, !setting[2]});
        queue_lane_control(3, {7'h00, !setting[3]});
        setting[1] = !setting[1];
        queue_lane_control(1, {7'h7f, setting[1]});
        wait_config(100, "writes into isolated lanes");
        next_iso = 1'b0;
        wait_ready(4'b1100, 4, "after isolation");
      end

      // writes into lanes 2 and 3 held in reset are dropped, one into lane 0 is made
      4: begin
        next_sw_rst_n = 1'b0;
        cycles(RESET_CYCLES);
        queue_lane_control(2, 8'h00);
        queue_lane_control(3, 8'h00);
        setting[0] = !setting[0];
        queue_lane_control(0, {7'h00, setting[0]});
        wait_config(100, "writes into lanes held in reset");
        next_sw_rst_n = 1'b1;
        wait_ready(4'b1100, RESET_CYCLES, "after the writes into lanes held in reset");
        setting[3:2] = 2'b11;
      end

      5, 6: control_split_by_values(2 * (step - 5), setting);
      7: control_in_traffic(setting);
      8: control_in_all_lanes(setting);

      9, 13, 18: begin
        for (int lane = 0; lane < LANES; lane++) begin
          set_lane_control(lane, 8'h00);
        end
        setting = '0;
      end

      // rst_n alone between a packet's header and its control byte. A one-byte packet follows, which
      // is dropped only if the reset cleared the header's arming.
      10: begin
        queue_config_byte(control_header(1), 1'b0);
        wait_config_sent(20, "lane control header before rst_n");
        cycles(2);
        block_reset(RESET_CYCLES);
        wait_ready(4'b1111, RESET_CYCLES, "after rst_n inside a lane control packet");
        queue_bytes('{control_header(1)});
        wait_config(40, "one-byte packet after rst_n inside a lane control packet");
        setting = '1;
      end

      // rst_n alone with a lane control write pending
      11: begin
        set_lane_control(3, 8'h00);
        queue_lane_control(1, 8'h00);
        wait_packet_end(20, "lane control packet before rst_n");
        block_reset(RESET_CYCLES);
        wait_ready(4'b1111, RESET_CYCLES, "after rst_n with a lane control write pending");
        setting = '1;
      end

      12: control_after_block_reset(setting);

      // pc_sw_rst_n alone between a lane 2 packet's header and its control byte
      14: begin
        queue_config_byte(control_header(2), 1'b0);
        wait_config_sent(20, "lane control header before pc_sw_rst_n");
        next_sw_rst_n = 1'b0;
        cycles(3);
        queue_config_byte(8'h00, 1'b1);
        wait_config(40, "lane control packet ended in pc_sw_rst_n");
        cycles(RESET_CYCLES);
        next_sw_rst_n = 1'b1;
        wait_ready(4'b1100, RESET_CYCLES, "after pc_sw_rst_n inside a lane control packet");
        setting[3:2] = 2'b11;
      end

      // pc_sw_rst_n alone with a write into lane 3 pending. Lane 3 takes a byte at the edge after the
      // packet, so that it cannot drain before the reset's second edge.
      15: begin
        set_lane_control(3, 8'h00);
        set_traffic(3, 8, 4, 20, 1, 3, 0, 0, 0);
        cycles(40);
        force_drop = 1;
        queue_lane_control(3, 8'h00);
        wait_packet_end(20, "lane 3 control packet before pc_sw_rst_n");
        next_sw_rst_n = 1'b0;
        cycles(RESET_CYCLES);
        gen_on[3] = 1'b0;
        next_sw_rst_n = 1'b1;
        wait_ready(4'b1100, RESET_CYCLES, "after pc_sw_rst_n with a lane 3 write pending");
        setting[3] = 1'b1;
      end

      // pc_sw_rst_n alone with a write into lane 1 pending, which is made
      16: begin
        queue_lane_control(1, 8'h01);
        wait_packet_end(20, "lane 1 control packet before pc_sw_rst_n");
        next_sw_rst_n = 1'b0;
        cycles(RESET_CYCLES);
        next_sw_rst_n = 1'b1;
        wait_ready(4'b1100, RESET_CYCLES, "after pc_sw_rst_n with a lane 1 write pending");
        setting[1] = 1'b1;
      end

      17: control_after_switched_reset(setting);
      19: control_power_cycle(setting);
      20: begin
        for (int lane = 0; lane < LANES; lane++) begin
          write_boundary(lane, setting);
        end
      end
      default: ;
    endcase
  endtask

  task automatic test_lane_control();
    string steps [21] = '{"after power-on", "after reserved control bits", "after dropped packets",
                          "after writes into isolated lanes", "after writes into lanes held in reset",
                          "after a lane 0 packet split by value bytes", "after a lane 2 packet split by value bytes",
                          "after writes in traffic on one lane", "after writes in traffic on every lane",
                          "with the rule off on every lane", "after rst_n inside a packet",
                          "after rst_n with a write pending", "after a packet at the end of rst_n",
                          "with the rule off on every lane", "after pc_sw_rst_n inside a packet",
                          "after pc_sw_rst_n with a lane 3 write pending", "after pc_sw_rst_n with a lane 1 write pending",
                          "after a control byte at the end of pc_sw_rst_n", "with the rule off on every lane",
                          "after power-down and power-up of lanes 2 and 3",
                          "after table and lane control writes beside one-byte values"};
    bit [LANES-1:0] setting = '1;
    int done_before = done_count;
    int drop_before = drop_count;
    set_ready(100, 100);
    set_valid(100);
    config_mix_pct = 100;
    for (int step = 0; step < 21; step++) begin
      quiet({"before the step ", steps[step]});
      lane_control_step(step, setting);
      probe_tabs(setting, steps[step]);
    end
    $display("lane control: %0d packets applied and %0d dropped, %0d writes met a byte at the edge after the packet, %0d an open value",
             done_count - done_before, drop_count - drop_before, boundary_bytes, boundary_open);
  endtask

  // CLOCK
  initial begin
    automatic real half_ns = 0.8;
    if (!$value$plusargs("period_ns=%f", half_ns)) begin
      half_ns = 0.8;
    end
    half_ns = half_ns / 2.0;
    // verilator lint_off ZERODLY
    forever #(half_ns) clk = ~clk;
    // verilator lint_on ZERODLY
  end

  // EDGE-ONLY OUTPUTS
  always @(dec_ready[0], dec_ready[1], dec_ready[2], dec_ready[3], nrm_valid[2], nrm_valid[3]) begin
    real phase;
    if (reset_seen && rst_n === 1'b1 && scan_mode === 1'b0) begin
      phase = $realtime - period_ns * $floor($realtime / period_ns);
      if (phase < period_ns / 2.0 - 0.001 || phase > period_ns / 2.0 + 0.001) begin
        fail($sformatf("a decoder ready or pe2/pe3 normalized valid changed between clock edges at %0.3f ns", $realtime));
      end
    end
  end

  // MAIN
  initial begin
    automatic int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'h9e37_79b9 + 32'h1;
    end else begin
      random_state = 32'h2545_f491;
      foreach (test_name[i]) begin
        random_state = random_state * 32'd31 + 32'(test_name[i]);
      end
    end
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    case (test_name)
      "short_values": class_mask = 5'h1f;
      "stream_switch": class_mask = 5'h0a;
      "escapes": class_mask = 5'h15;
      "config": class_mask = 5'h03;
      "backpressure": class_mask = 5'h1c;
      "reset_block": class_mask = 5'h11;
      "reset_switched": class_mask = 5'h0e;
      "reset_both": class_mask = 5'h05;
      "power": class_mask = 5'h1a;
      "full_tables": class_mask = 5'h17;
      "htab": class_mask = 5'h09;
      default: class_mask = 5'h00;
    endcase
    if (test_name == "full_tables") begin
      cycle_limit = 8 * CYCLE_LIMIT;
    end
    initialize();
    power_on();
    load_tables(1'b1, 4'b1111, 0);
    byte_sweep();
    case (test_name)
      "workload": test_workload();
      "short_values": test_short_values();
      "stream_switch": test_stream_switch();
      "escapes": test_escapes();
      "config": test_config();
      "backpressure": test_backpressure();
      "reset_block": test_reset_block();
      "reset_switched": test_reset_switched();
      "reset_both": test_reset_both();
      "power": test_power();
      "full_tables": test_full_tables();
      "htab": begin
        test_htab();
        test_lane_control();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain(2000, "end of run");
    $display("FIGURE cycles %0d", edge_count);
    $display("%s: %0d value bytes in, %0d verdicts out, %0d packets done, %0d dropped, worst verdict latency %0d, worst normalized latency %0d",
             test_name, value_bytes_in, verdicts_out, done_count, drop_count, vrd_latency_max, nrm_latency_max);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, fail_count);
    end
    $finish;
  end

  function automatic void initialize();
    for (int value = 0; value < 256; value++) begin
      map_class[value] = '0;
      map_known[value] = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int engine = 0; engine < 2; engine++) begin
        for (int state = 0; state < 256; state++) begin
          accept_flag[lane][engine][state] = 1'b0;
          accept_known[lane][engine][state] = 1'b0;
          record_word[lane][engine][state] = '0;
          record_known[lane][engine][state] = 1'b0;
          for (int class_value = 0; class_value < 32; class_value++) begin
            next_state[lane][engine][state][class_value] = '0;
            next_known[lane][engine][state][class_value] = 1'b0;
          end
        end
      end
      for (int sid = 0; sid < STREAMS; sid++) begin
        clear_stream(lane, sid);
      end
      lane_tab_plain[lane] = 1'b1;
      for (int m = 0; m < HISTORY; m++) begin
        ready_history[lane][m] = 1'b1;
      end
      reset_generator(lane);
      expected_nrm[lane].delete();
      expected_vrd[lane].delete();
      gen_on[lane] = 1'b0;
      gen_finish[lane] = 1'b0;
      switch_mode[lane] = 0;
      stream_count[lane] = STREAMS;
      run_min[lane] = 2;
      run_max[lane] = 8;
      length_min[lane] = 4;
      length_max[lane] = 64;
      escape_pct[lane] = 4;
      bad_pct[lane] = 1;
      control_pct[lane] = 1;
      lane_variant[lane] = 0;
      valid_pct[lane] = 100;
      nrm_ready_pct[lane] = 100;
      watch_ready[lane] = 1'b0;
      shown[lane] = 1'b0;
      prev_dec_ready[lane] = 1'b1;
      dec_valid[lane] = 1'b0;
      dec_data[lane] = 8'h00;
      dec_sid[lane] = 6'h00;
      dec_last[lane] = 1'b0;
      nrm_ready[lane] = 1'b0;
    end
    for (int port = 0; port <= LANES; port++) begin
      prev_valid[port] = 1'b0;
      prev_ready[port] = 1'b0;
      prev_payload[port] = '0;
    end
    expected_pulse.delete();
    config_queue.delete();
    packet_bytes.delete();
    dec0_cfg = 1'b0;
    pe_vrd_ready = 1'b0;
    pc_sw_iso = 1'b0;
    pc_sw_rst_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  endfunction

  task automatic power_on();
    // verilator lint_off ZERODLY
    #(period_ns / 8.0);
    // verilator lint_on ZERODLY
    rst_n = 1'b0;
    pc_sw_rst_n = 1'b0;
    next_rst_n = 1'b0;
    next_sw_rst_n = 1'b0;
    cycles(RESET_CYCLES + 2);
    check_outputs_zero();
    next_rst_n = 1'b1;
    next_sw_rst_n = 1'b1;
    wait_ready(4'b1111, RESET_CYCLES, "after power-on reset");
  endtask

endmodule
