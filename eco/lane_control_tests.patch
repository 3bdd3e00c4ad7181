--- a/model/hvn_model.py
+++ b/model/hvn_model.py
@@ -26,7 +26,8 @@
 CFG_BANK = 2
 CFG_ACCEPT = 3
 CFG_RECORD = 4
-CFG_LENGTH = {CFG_CLASS: 3, CFG_BANK: 18, CFG_ACCEPT: 6, CFG_RECORD: 6}
+CFG_CONTROL = 5
+CFG_LENGTH = {CFG_CLASS: 3, CFG_BANK: 18, CFG_ACCEPT: 6, CFG_RECORD: 6, CFG_CONTROL: 2}
 
 # ESCAPE STATE
 # Same encoding as the context word: 0 none, 1 after the percent, 16 + d after
@@ -71,7 +72,7 @@
     return byte < 0x20 or byte == 0x7F
 
 
-def normalize_step(escape, byte, last):
+def normalize_step(escape, byte, last, tab_plain=True):
     """Return the new escape state, the output byte or None, and the flags raised."""
     flags = 0
     output = None
@@ -102,9 +103,9 @@
             escape = ESCAPE_PERCENT
         else:
             output = fold(fresh)
-            # A plain tab is legal in a field value. Only a decoded %09
-            # counts as a control byte.
-            if is_control(fresh) and fresh != TAB:
+            # A plain tab is legal in a field value, so unless the lane's
+            # control register says otherwise only a decoded %09 counts.
+            if is_control(fresh) and not (fresh == TAB and tab_plain):
                 flags |= FLAG_CONTROL
 
     # value ends inside an escape
@@ -116,7 +117,7 @@
     return escape, output, flags
 
 
-def normalize_value(data):
+def normalize_value(data, tab_plain=True):
     """Normalize one whole value; return (output bytes, flags)."""
     if not data:
         raise ValueError("a value has at least one byte")
@@ -124,7 +125,7 @@
     flags = 0
     output = bytearray()
     for index, byte in enumerate(data):
-        escape, out, raised = normalize_step(escape, byte, index == len(data) - 1)
+        escape, out, raised = normalize_step(escape, byte, index == len(data) - 1, tab_plain)
         flags |= raised
         if out is not None:
             output.append(out)
@@ -200,6 +201,8 @@
         return None
     if kind != CFG_BANK and bank != 0:
         return None
+    if kind == CFG_CONTROL and engine != 0:
+        return None
     if lane >= lanes:
         return None
     address = data[1]
@@ -240,6 +243,7 @@
         self.reset()
 
     def reset(self):
+        self.tab_plain = True
         self.open = [False] * STREAMS
         self.flags = [0] * STREAMS
         self.live_sid = None
@@ -267,7 +271,7 @@
         self.switch_to(sid)
         self.open[sid] = True
 
-        escape, output, raised = normalize_step(self.live_escape, byte, last)
+        escape, output, raised = normalize_step(self.live_escape, byte, last, self.tab_plain)
         self.live_escape = escape
         self.flags[sid] |= raised
 
@@ -375,6 +379,10 @@
         if packet.kind == CFG_CLASS:
             self.class_map[packet.address] = packet.payload[0]
             return
+        # reserved control bits are ignored
+        if packet.kind == CFG_CONTROL:
+            self.lanes[packet.lane].tab_plain = bool(packet.address & 1)
+            return
         tables = self.lanes[packet.lane].engines[packet.engine]
         if packet.kind == CFG_BANK:
             row = tables.next_state[packet.address]
--- a/tb/hvn_tb.sv
+++ b/tb/hvn_tb.sv
@@ -15,7 +15,7 @@
   localparam int NORMALIZED_LATENCY = 4;
   localparam int NRM_QUEUE = 16;
   localparam int PULSE_BOUND = 16;
-  localparam string REFERENCE_FILE = "tests/cases/normalize.memh";
+  localparam string REFERENCE_FILE = "build/eco/src/tests/cases/normalize.memh";
   localparam int REFERENCE_BYTES = 65536;
   localparam int SCAN_PORTS = 16;
   localparam int SWITCHED_SCAN_FIRST = 13;     // scan ports 13 to 15 carry the switched chains
@@ -181,6 +181,7 @@
   escape_state_t stream_escape [LANES][STREAMS];
   logic [7:0] stream_state [LANES][STREAMS][2];
   bit stream_open [LANES][STREAMS];
+  bit lane_tab_plain [LANES];
 
   // EXPECTED OUTPUTS
   normalized_t expected_nrm [LANES][$];
@@ -202,6 +203,7 @@
   int nrm_ready_pct [LANES];
   int vrd_ready_pct = 100;
   int config_mix_pct = 100;
+  int config_wait_lane = -1;           // lane 0 holds a packet's last byte while this lane is not ready
   logic next_rst_n = 1'b0;
   logic next_sw_rst_n = 1'b0;
   logic next_iso = 1'b0;
@@ -245,6 +247,8 @@
   int done_count = 0;
   int drop_count = 0;
   int idle_busy_run = 0;
+  int boundary_bytes = 0;              // lane writes whose lane took a value byte at the edge after the packet
+  int boundary_open = 0;               // lane writes made while a value of their lane was open
 
   // CHECK SWITCHES
   bit check_nrm_latency = 1'b0;
@@ -612,7 +616,8 @@
   endfunction
 
   function automatic escape_state_t normalize_step(escape_state_t state, logic [7:0] in_byte, bit last,
-                                                   output bit emit, output logic [7:0] out_byte);
+                                                   output bit emit, output logic [7:0] out_byte,
+                                                   input bit tab_plain = 1'b1);
     escape_state_t next = state;
     logic [7:0] decoded;
     bit again = 1'b1;
@@ -627,8 +632,8 @@
           end else begin
             emit = 1'b1;
             out_byte = fold(in_byte);
-            // a plain tab is no control byte, a decoded one is
-            if ((in_byte < 8'h20 && in_byte != TAB) || in_byte == 8'h7f) next.flags[0] = 1'b1;
+            // a plain tab is no control byte while the lane's rule is on, a decoded one always is
+            if ((in_byte < 8'h20 && !(in_byte == TAB && tab_plain)) || in_byte == 8'h7f) next.flags[0] = 1'b1;
           end
         end
         2'd1: begin
@@ -760,6 +765,7 @@
           end
         end
       end
+      5: lane_tab_plain[lane] = bytes[1][0];
       default: begin
         record_word[lane][engine][state] = {bytes[5], bytes[4], bytes[3], bytes[2]};
         record_known[lane][engine][state] = 1'b1;
@@ -786,6 +792,7 @@
       2: length = 18;
       3: length = 6;
       4: length = 6;
+      5: length = 2;
       default: length = 0;
     endcase
     good = length != 0 && packet_bytes.size() == length;
@@ -794,6 +801,7 @@
         1: good = header[7:4] == 4'h0 && packet_bytes[2][7:5] == 3'b000;
         3: good = header[7] == 1'b0 && packet_bytes[1][7:3] == 5'b00000;
         4: good = header[7] == 1'b0;
+        5: good = header[7:6] == 2'b00;
         default: good = 1'b1;
       endcase
     end
@@ -1025,6 +1033,7 @@
       end
       reset_generator(lane);
       shown[lane] = 1'b0;
+      lane_tab_plain[lane] = 1'b1;
     end
     expected_pulse.delete();
     packet_bytes.delete();
@@ -1069,6 +1078,7 @@
       for (int sid = 0; sid < STREAMS; sid++) begin
         clear_stream(lane, sid);
       end
+      lane_tab_plain[lane] = 1'b1;
     end
     sw_abandon = 1'b0;
   endfunction
@@ -1101,7 +1111,8 @@
   endfunction
 
   function automatic void present(int lane);
-    bit use_config = lane == 0 && config_queue.size() > 0 && (source[0].size() == 0 || chance(config_mix_pct));
+    bit use_config = lane == 0 && config_queue.size() > 0 && (source[0].size() == 0 || chance(config_mix_pct))
+                     && !(config_wait_lane >= 0 && config_queue[0].last && dec_ready[config_wait_lane] !== 1'b1);
     bit have = use_config || source[lane].size() > 0;
     source_t item;
     if (have && chance(valid_pct[lane])) begin
@@ -1295,7 +1306,8 @@
       return;
     end
     value_bytes_in++;
-    stream_escape[lane][sid] = normalize_step(stream_escape[lane][sid], item.data, item.last, emit, out_byte);
+    stream_escape[lane][sid] = normalize_step(stream_escape[lane][sid], item.data, item.last, emit, out_byte,
+                                              lane_tab_plain[lane]);
     if (emit) begin
       for (int engine = 0; engine < 2; engine++) begin
         stream_state[lane][sid][engine] = engine_step(lane, engine, stream_state[lane][sid][engine], out_byte);
@@ -1330,7 +1342,7 @@
       for (int i = 0; i < expected_vrd[lane].size(); i++) if (!expected_vrd[lane][i].optional) return 1'b1;
     end
     foreach (expected_pulse[i]) begin
-      if (expected_pulse[i].header[3:0] inside {4'h2, 4'h3, 4'h4} && expected_pulse[i].header[5] && !expected_pulse[i].drop) return 1'b1;
+      if (expected_pulse[i].header[3:0] inside {4'h2, 4'h3, 4'h4, 4'h5} && expected_pulse[i].header[5] && !expected_pulse[i].drop) return 1'b1;
     end
     return 1'b0;
   endfunction
@@ -1362,6 +1374,7 @@
   function automatic void sample();
     int now = edge_count + 1;
     int ends = 0;
+    bit took_value [LANES] = '{default: 1'b0};
     source_t item;
 
     // reset and clamp rules
@@ -1454,10 +1467,13 @@
       end else begin
         item = source[lane].pop_front();
         ends += int'(item.last);
+        took_value[lane] = 1'b1;
       end
       take_input(lane, item, now);
     end
     if (deferred_edge == now) begin
+      boundary_bytes += int'(took_value[deferred_bytes[0][5:4]]);
+      boundary_open += int'(open_values(int'(deferred_bytes[0][5:4])) > 0);
       apply_packet(deferred_bytes);
       deferred_edge = -1;
     end
@@ -1944,13 +1960,14 @@
   endtask
 
   // ESCAPES
-  function automatic void model_value(logic [7:0] bytes [$], output logic [7:0] result [$], output logic [2:0] flags);
+  function automatic void model_value(logic [7:0] bytes [$], output logic [7:0] result [$], output logic [2:0] flags,
+                                      input bit tab_plain = 1'b1);
     escape_state_t state = '0;
     bit emit;
     logic [7:0] out_byte;
     result.delete();
     for (int i = 0; i < bytes.size(); i++) begin
-      state = normalize_step(state, bytes[i], i == bytes.size() - 1, emit, out_byte);
+      state = normalize_step(state, bytes[i], i == bytes.size() - 1, emit, out_byte, tab_plain);
       if (emit) begin
         result.push_back(out_byte);
       end
@@ -3010,6 +3027,546 @@
     $display("htab: %0d cases checked against the rule, tab values sent in %0d cycles", tab_value.size(), edge_count - start);
   endtask
 
+  // LANE CONTROL
+  localparam logic [3:0] CFG_CONTROL = 4'h5;
+
+  function automatic logic [7:0] control_header(int lane);
+    return {2'b00, 2'(lane), CFG_CONTROL};
+  endfunction
+
+  function automatic void queue_lane_control(int lane, logic [7:0] control);
+    queue_bytes('{control_header(lane), control});
+  endfunction
+
+  function automatic void queue_config_byte(logic [7:0] value, bit last);
+    config_queue.push_back('{data: value, sid: 6'(pick(0, 63)), last: last, cfg: 1'b1});
+  endfunction
+
+  task automatic wait_config_sent(int limit, string what);
+    int waited = 0;
+    while (config_queue.size() > 0 && waited < limit) begin
+      cycle();
+      waited++;
+    end
+    if (config_queue.size() > 0) begin
+      fail($sformatf("%s: %0d configuration bytes unsent after %0d cycles", what, config_queue.size(), limit));
+    end
+  endtask
+
+  task automatic wait_idle(string what);
+    int waited = 0;
+    while (pc_sw_idle !== 1'b1 && waited < 40) begin
+      cycle();
+      waited++;
+    end
+    if (pc_sw_idle !== 1'b1) begin
+      fail($sformatf("pc_sw_idle did not rise within 40 cycles %s", what));
+    end
+  endtask
+
+  task automatic set_lane_control(int lane, logic [7:0] control);
+    queue_lane_control(lane, control);
+    wait_config(100, $sformatf("lane control write %02h into lane %0d", control, lane));
+  endtask
+
+  task automatic wait_packet_end(int limit, string what);
+    int earlier = packet_number;
+    int waited = 0;
+    while (packet_number == earlier && waited < limit) begin
+      cycle();
+      waited++;
+    end
+    if (packet_number == earlier) begin
+      fail($sformatf("%s: no packet ended within %0d cycles", what, limit));
+    end
+  endtask
+
+  // A plain tab, a decoded tab, a tab that breaks an escape and a tab beside a double escape, each a
+  // value of its own on every lane. The flags are worked out from the setting that the case states,
+  // and the bench model must hold the same setting, so that the scoreboard holds the block to it.
+  task automatic probe_tabs(bit [LANES-1:0] plain, string what);
+    string values [4] = '{"\t", "%09", "%4\t", "a\tB%25"};
+    logic [2:0] stated [4] = '{3'b000, 3'b001, 3'b010, 3'b100};
+    logic [7:0] bytes [$];
+    logic [7:0] result [$];
+    logic [2:0] flags;
+    logic [2:0] wanted;
+    int sid;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (lane_tab_plain[lane] !== plain[lane]) begin
+        fail($sformatf("bench: model holds tab_plain %b on lane %0d %s, the case %b", lane_tab_plain[lane], lane, what, plain[lane]));
+      end
+      sid = closed_stream(lane);
+      for (int i = 0; i < 4; i++) begin
+        text_bytes(values[i], bytes);
+        model_value(bytes, result, flags, plain[lane]);
+        wanted = stated[i] | 3'(!plain[lane]);
+        if (flags !== wanted) begin
+          fail($sformatf("bench: model gives flags %b for %s with tab_plain %b, the rule %b", flags, byte_text(bytes), plain[lane], wanted));
+        end
+        send_value(lane, sid, bytes);
+      end
+    end
+    wait_verdicts(4'b1111, 200, what);
+  endtask
+
+  // One packet on quiet lanes, counting the cycles in which the given lane, lane 0 and pc_sw_idle are
+  // low. Lanes that the packet does not pause must stay ready throughout.
+  task automatic watch_packet(logic [7:0] bytes [$], int lane, bit pauses, output int lane_low, output int zero_low,
+                              output int idle_low);
+    string what = $sformatf("packet %s", byte_text(bytes));
+    quiet({"before ", what});
+    wait_idle({"before ", what});
+    for (int other = 0; other < LANES; other++) begin
+      watch_ready[other] = !pauses || (other != 0 && other != lane);
+    end
+    watch_reason = {"for ", what};
+    lane_low = 0;
+    zero_low = 0;
+    idle_low = 0;
+    queue_bytes(bytes);
+    repeat (32) begin
+      cycle();
+      lane_low += int'(dec_ready[lane] !== 1'b1);
+      zero_low += int'(dec_ready[0] !== 1'b1);
+      idle_low += int'(pc_sw_idle !== 1'b1);
+    end
+    for (int other = 0; other < LANES; other++) begin
+      watch_ready[other] = 1'b0;
+    end
+    wait_config(1, what);
+  endtask
+
+  // T1: reserved control bits are ignored. Every control byte gives the same pause on its lane and
+  // lane 0, and the same dip of pc_sw_idle, as 0x00 does, and only bit 0 lands.
+  task automatic control_byte_reserved(ref bit [LANES-1:0] setting);
+    logic [7:0] controls [5] = '{8'h00, 8'hff, 8'hfe, 8'h03, 8'h01};
+    int lane_low [5];
+    int zero_low [5];
+    int idle_low [5];
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int i = 0; i < 5; i++) begin
+        watch_packet('{control_header(lane), controls[i]}, lane, 1'b1, lane_low[i], zero_low[i], idle_low[i]);
+        setting[lane] = controls[i][0];
+        probe_tabs(setting, $sformatf("after control byte %02h into lane %0d", controls[i], lane));
+        if (lane_low[i] != lane_low[0] || zero_low[i] != zero_low[0] || idle_low[i] != idle_low[0]) begin
+          fail($sformatf("control byte %02h into lane %0d: dec%0d_ready low %0d cycles, dec0_ready %0d, pc_sw_idle %0d; control byte 00: %0d, %0d, %0d",
+                         controls[i], lane, lane, lane_low[i], zero_low[i], idle_low[i], lane_low[0], zero_low[0], idle_low[0]));
+        end
+      end
+      if (lane_low[0] == 0 || zero_low[0] == 0) begin
+        fail($sformatf("a lane control write into lane %0d did not pause it or lane 0", lane));
+      end
+      if (lane < 2 && idle_low[0] != 0) begin
+        fail($sformatf("pc_sw_idle fell for a lane control write into lane %0d", lane));
+      end
+      $display("lane control: write into lane %0d pauses it %0d cycles and lane 0 %0d, pc_sw_idle low %0d",
+               lane, lane_low[0], zero_low[0], idle_low[0]);
+    end
+  endtask
+
+  // Packets that the header or the length drop: no lane pauses, pc_sw_idle stays 1, one drop pulse
+  // each, and the control byte, which would flip the rule, does not land.
+  task automatic control_drops(bit [LANES-1:0] setting);
+    logic [7:0] flip;
+    logic [7:0] header;
+    logic [7:0] packets [5][$];
+    int lane_low;
+    int zero_low;
+    int idle_low;
+    int drops = drop_count;
+    for (int lane = 0; lane < LANES; lane++) begin
+      flip = {7'h00, !setting[lane]};
+      header = control_header(lane);
+      packets[0] = '{header};
+      packets[1] = '{header, flip, flip};
+      packets[2] = '{header | 8'h40, flip};
+      packets[3] = '{header | 8'h80, flip};
+      packets[4] = '{header | 8'hc0, flip};
+      for (int i = 0; i < 5; i++) begin
+        watch_packet(packets[i], lane, 1'b0, lane_low, zero_low, idle_low);
+        if (idle_low != 0) begin
+          fail($sformatf("pc_sw_idle fell for the dropped packet %s", byte_text(packets[i])));
+        end
+      end
+    end
+    if (drop_count - drops != 5 * LANES) begin
+      fail($sformatf("%0d drop pulses for %0d dropped lane control packets", drop_count - drops, 5 * LANES));
+    end
+  endtask
+
+  // One lane at a time takes tab-rich values over four streams, one byte of each in turn, while lane
+  // 0 carries lane control packets that flip its rule, with random reserved bits. The writes must
+  // meet both a byte taken at the edge after the packet and a value open across the pause.
+  task automatic control_in_traffic(ref bit [LANES-1:0] setting);
+    int bytes_before;
+    int open_before;
+    for (int lane = 0; lane < LANES; lane++) begin
+      quiet("before lane control writes in traffic");
+      bytes_before = boundary_bytes;
+      open_before = boundary_open;
+      queue_tab_values(lane, 40);
+      set_traffic(lane, 4, 1, 12, 1, 1, 0, 0, 0);
+      switch_mode[lane] = 1;
+      config_mix_pct = 50;
+      for (int write = 0; write < 6; write++) begin
+        cycles(pick(6, 20));
+        setting[lane] = !setting[lane];
+        set_lane_control(lane, {7'(random_word()), setting[lane]});
+      end
+      wait_directed(2000, "tab values beside lane control writes");
+      finish_values(400, "tab values beside lane control writes");
+      config_mix_pct = 100;
+      if (boundary_bytes - bytes_before < 3 || boundary_open - open_before < 3) begin
+        fail($sformatf("bench: of 6 writes into lane %0d, %0d met a byte at the edge after the packet and %0d an open value",
+                       lane, boundary_bytes - bytes_before, boundary_open - open_before));
+      end
+    end
+  endtask
+
+  // Every lane at full traffic over eight streams, with lane control writes at random among table
+  // packets that rewrite an entry unchanged, all in packet order.
+  task automatic control_in_all_lanes(ref bit [LANES-1:0] setting);
+    int lane;
+    logic [7:0] state;
+    for (int other = 0; other < LANES; other++) begin
+      queue_tab_values(other, 60);
+    end
+    all_lanes_traffic(8, 1, 12, 1, 3, 4, 2, 2);
+    enforce_contract = 1'b1;
+    config_mix_pct = 50;
+    for (int write = 0; write < 24; write++) begin
+      cycles(pick(4, 30));
+      lane = pick(0, LANES - 1);
+      setting[lane] = chance(50);
+      queue_lane_control(lane, {7'(random_word()), setting[lane]});
+      if (write % 4 == 3) begin
+        state = state_number(lane, 0, 2, lane_variant[lane]);
+        queue_record(lane, 0, state, record_word[lane][0][state]);
+        queue_class_entry("e", map_class["e"]);
+      end
+    end
+    wait_config(400, "lane control writes on every lane");
+    wait_directed(3000, "tab values on every lane");
+    finish_values(400, "tab values on every lane");
+    enforce_contract = 1'b0;
+    config_mix_pct = 100;
+  endtask
+
+  // Lane 0 value bytes, and cycles without a byte, between a packet's header and its control byte.
+  // A value of lane 0 that is open across the packet takes the new rule after the pause.
+  task automatic control_split_by_values(int lane, ref bit [LANES-1:0] setting);
+    int lone = closed_stream(0);
+    int open;
+    stream_open[0][lone] = 1'b1;
+    open = closed_stream(0);
+    stream_open[0][lone] = 1'b0;
+    setting[lane] = !setting[lane];
+    queue_config_byte(control_header(lane), 1'b0);
+    wait_config_sent(20, "lane control header");
+    source[0].push_back('{data: TAB, sid: 6'(lone), last: 1'b1, cfg: 1'b0});
+    source[0].push_back('{data: "a", sid: 6'(open), last: 1'b0, cfg: 1'b0});
+    source[0].push_back('{data: TAB, sid: 6'(open), last: 1'b0, cfg: 1'b0});
+    wait_verdicts(4'b0001, 40, "lane 0 values inside a lane control packet");
+    valid_pct[0] = 0;
+    cycles(3);
+    valid_pct[0] = 100;
+    queue_config_byte({7'h00, setting[lane]}, 1'b1);
+    wait_config(40, "lane control packet split by value bytes");
+    source[0].push_back('{data: "b", sid: 6'(open), last: 1'b1, cfg: 1'b0});
+  endtask
+
+  // A lane control packet whose first byte transfers in the first cycle of dec0_ready after rst_n.
+  task automatic control_after_block_reset(ref bit [LANES-1:0] setting);
+    int waited = 0;
+    next_rst_n = 1'b0;
+    cycle();
+    queue_lane_control(2, 8'h00);
+    cycles(RESET_CYCLES - 1);
+    check_outputs_zero();
+    next_rst_n = 1'b1;
+    while (dec_ready[0] !== 1'b1 && waited < RESET_CYCLES + 2) begin
+      cycle();
+      waited++;
+    end
+    if (packet_bytes.size() != 1) begin
+      fail("the lane control header did not transfer in the first cycle of dec0_ready after rst_n");
+    end
+    wait_config(40, "lane control packet at the end of rst_n");
+    wait_ready(4'b1111, RESET_CYCLES, "after a lane control packet at the end of rst_n");
+    setting = 4'b1011;
+  endtask
+
+  // A lane 3 control byte in the first cycle of dec3_ready after pc_sw_rst_n, its header taken while
+  // the reset was low.
+  task automatic control_after_switched_reset(ref bit [LANES-1:0] setting);
+    int earlier;
+    int waited = 0;
+    next_sw_rst_n = 1'b0;
+    cycles(2);
+    config_wait_lane = 3;
+    queue_lane_control(3, 8'h00);
+    cycles(RESET_CYCLES);
+    if (packet_bytes.size() != 1) begin
+      fail("bench: the lane 3 control header was not taken while pc_sw_rst_n was low");
+    end
+    earlier = packet_number;
+    next_sw_rst_n = 1'b1;
+    while (dec_ready[3] !== 1'b1 && waited < RESET_CYCLES + 2) begin
+      cycle();
+      waited++;
+    end
+    if (packet_number != earlier + 1) begin
+      fail("bench: the lane 3 control byte did not transfer in the first cycle of dec3_ready after pc_sw_rst_n");
+    end
+    config_wait_lane = -1;
+    wait_config(40, "lane control byte at the end of pc_sw_rst_n");
+    setting[3:2] = 2'b01;
+  endtask
+
+  // Power-down and power-up of lanes 2 and 3 in the stated order, with writes into them dropped
+  // while they are off.
+  task automatic control_power_cycle(ref bit [LANES-1:0] setting);
+    wait_idle("before power-down");
+    next_iso = 1'b1;
+    cycles(2);
+    next_sw_rst_n = 1'b0;
+    queue_lane_control(2, 8'h00);
+    queue_lane_control(3, 8'h01);
+    wait_config(100, "lane control writes while lanes 2 and 3 are off");
+    cycles(40);
+    next_sw_rst_n = 1'b1;
+    cycle();
+    next_iso = 1'b0;
+    wait_ready(4'b1100, RESET_CYCLES + 2, "on lanes 2 and 3 after power-up");
+    for (int lane = 2; lane < LANES; lane++) begin
+      queue_lane_tables(lane, lane_variant[lane]);
+    end
+    wait_config(3000, "reload of lanes 2 and 3");
+    setting[3:2] = 2'b11;
+  endtask
+
+  // The lane ends a one-byte value at every edge, each in an accepting state of engine 1, while
+  // lane 0 rewrites that state's record, clears and restores its accept flag, restores the record,
+  // points the start row's entry for the byte elsewhere and back, and rewrites the accepting state's
+  // own row unchanged.
+  // The value taken at the edge after each packet must report the old entry, and every later one the
+  // new. A lane control write whose control byte is the number of engine 0's accepting state
+  // follows, and values that end in that state must still report its own record, so that a lane
+  // control write that also reached a table shows.
+  task automatic write_boundary(int lane, ref bit [LANES-1:0] setting);
+    int variant = lane_variant[lane];
+    logic [7:0] member = 8'h00;
+    logic [7:0] final_state = 8'h00;
+    logic [7:0] target = state_number(lane, 0, 2, variant);
+    logic [31:0] record;
+    logic [31:0] flags;
+    logic [4:0] class_value;
+    logic [7:0] entries [16];
+    int bytes_before = boundary_bytes;
+    for (int value = "a"; value <= "z" && member == 8'h00; value++) begin
+      final_state = next_state[lane][1][8'h00][map_class[value]];
+      if (accept_flag[lane][1][final_state]) begin
+        member = 8'(value);
+      end
+    end
+    if (member == 8'h00 || !accept_flag[lane][0][target]) begin
+      fail($sformatf("bench: no one-byte value ends in an accepting state of lane %0d engine 1", lane));
+      return;
+    end
+    record = record_word[lane][1][final_state];
+    flags = accept_word(lane, 1, int'(final_state[7:5]));
+    config_mix_pct = 50;
+    for (int i = 0; i < 320; i++) begin
+      source[lane].push_back('{data: member, sid: 6'(i), last: 1'b1, cfg: 1'b0});
+    end
+    cycles(4);
+    queue_record(lane, 1, final_state, ~record);
+    wait_config(60, "record write beside one-byte values");
+    flags[final_state[4:0]] = 1'b0;
+    queue_accept_word(lane, 1, int'(final_state[7:5]), flags);
+    wait_config(60, "accept word write beside one-byte values");
+    flags[final_state[4:0]] = 1'b1;
+    queue_accept_word(lane, 1, int'(final_state[7:5]), flags);
+    wait_config(60, "accept word restore beside one-byte values");
+    queue_record(lane, 1, final_state, record);
+    wait_config(60, "record restore beside one-byte values");
+    class_value = map_class[member];
+    copy_row(lane, 1, 8'h00, int'(class_value[4]), entries);
+    entries[class_value[3:0]] = 8'h00;
+    queue_bank_row(lane, 1, int'(class_value[4]), 8'h00, entries);
+    wait_config(60, "bank row write beside one-byte values");
+    entries[class_value[3:0]] = final_state;
+    queue_bank_row(lane, 1, int'(class_value[4]), 8'h00, entries);
+    wait_config(60, "bank row restore beside one-byte values");
+    copy_row(lane, 1, final_state, 0, entries);
+    queue_bank_row(lane, 1, 0, final_state, entries);
+    wait_config(60, "unchanged bank row of the accepting state beside one-byte values");
+    wait_verdicts(4'b1111, 300, "one-byte values beside table writes");
+    if (boundary_bytes - bytes_before < 7) begin
+      fail($sformatf("bench: %0d of 7 table writes into lane %0d met a byte at the edge after the packet",
+                     boundary_bytes - bytes_before, lane));
+    end
+
+    setting[lane] = target[0];
+    set_lane_control(lane, target);
+    for (int i = 0; i < 8; i++) begin
+      send_value(lane, 8 + i, '{pattern_char(lane, variant, 0), pattern_char(lane, variant, 1)});
+    end
+    wait_verdicts(4'b1111, 100, "values that end in the state named by a lane control byte");
+    config_mix_pct = 100;
+  endtask
+
+  // Each step ends with the rule stated for every lane, which the tab values then check.
+  task automatic lane_control_step(int step, ref bit [LANES-1:0] setting);
+    case (step)
+      1: control_byte_reserved(setting);
+      2: control_drops(setting);
+
+      // writes into isolated lanes 2 and 3 are dropped, one into lane 1 beside them is made
+      3: begin
+        wait_idle("before the writes into isolated lanes");
+        next_iso = 1'b1;
+        cycles(2);
+        queue_lane_control(2, {7'h00, !setting[2]});
+        queue_lane_control(3, {7'h00, !setting[3]});
+        setting[1] = !setting[1];
+        queue_lane_control(1, {7'h7f, setting[1]});
+        wait_config(100, "writes into isolated lanes");
+        next_iso = 1'b0;
+        wait_ready(4'b1100, 4, "after isolation");
+      end
+
+      // writes into lanes 2 and 3 held in reset are dropped, one into lane 0 is made
+      4: begin
+        next_sw_rst_n = 1'b0;
+        cycles(RESET_CYCLES);
+        queue_lane_control(2, 8'h00);
+        queue_lane_control(3, 8'h00);
+        setting[0] = !setting[0];
+        queue_lane_control(0, {7'h00, setting[0]});
+        wait_config(100, "writes into lanes held in reset");
+        next_sw_rst_n = 1'b1;
+        wait_ready(4'b1100, RESET_CYCLES, "after the writes into lanes held in reset");
+        setting[3:2] = 2'b11;
+      end
+
+      5, 6: control_split_by_values(2 * (step - 5), setting);
+      7: control_in_traffic(setting);
+      8: control_in_all_lanes(setting);
+
+      9, 13, 18: begin
+        for (int lane = 0; lane < LANES; lane++) begin
+          set_lane_control(lane, 8'h00);
+        end
+        setting = '0;
+      end
+
+      // rst_n alone between a packet's header and its control byte. A one-byte packet follows, which
+      // is dropped only if the reset cleared the header's arming.
+      10: begin
+        queue_config_byte(control_header(1), 1'b0);
+        wait_config_sent(20, "lane control header before rst_n");
+        cycles(2);
+        block_reset(RESET_CYCLES);
+        wait_ready(4'b1111, RESET_CYCLES, "after rst_n inside a lane control packet");
+        queue_bytes('{control_header(1)});
+        wait_config(40, "one-byte packet after rst_n inside a lane control packet");
+        setting = '1;
+      end
+
+      // rst_n alone with a lane control write pending
+      11: begin
+        set_lane_control(3, 8'h00);
+        queue_lane_control(1, 8'h00);
+        wait_packet_end(20, "lane control packet before rst_n");
+        block_reset(RESET_CYCLES);
+        wait_ready(4'b1111, RESET_CYCLES, "after rst_n with a lane control write pending");
+        setting = '1;
+      end
+
+      12: control_after_block_reset(setting);
+
+      // pc_sw_rst_n alone between a lane 2 packet's header and its control byte
+      14: begin
+        queue_config_byte(control_header(2), 1'b0);
+        wait_config_sent(20, "lane control header before pc_sw_rst_n");
+        next_sw_rst_n = 1'b0;
+        cycles(3);
+        queue_config_byte(8'h00, 1'b1);
+        wait_config(40, "lane control packet ended in pc_sw_rst_n");
+        cycles(RESET_CYCLES);
+        next_sw_rst_n = 1'b1;
+        wait_ready(4'b1100, RESET_CYCLES, "after pc_sw_rst_n inside a lane control packet");
+        setting[3:2] = 2'b11;
+      end
+
+      // pc_sw_rst_n alone with a write into lane 3 pending. Lane 3 takes a byte at the edge after the
+      // packet, so that it cannot drain before the reset's second edge.
+      15: begin
+        set_lane_control(3, 8'h00);
+        set_traffic(3, 8, 4, 20, 1, 3, 0, 0, 0);
+        cycles(40);
+        force_drop = 1;
+        queue_lane_control(3, 8'h00);
+        wait_packet_end(20, "lane 3 control packet before pc_sw_rst_n");
+        next_sw_rst_n = 1'b0;
+        cycles(RESET_CYCLES);
+        gen_on[3] = 1'b0;
+        next_sw_rst_n = 1'b1;
+        wait_ready(4'b1100, RESET_CYCLES, "after pc_sw_rst_n with a lane 3 write pending");
+        setting[3] = 1'b1;
+      end
+
+      // pc_sw_rst_n alone with a write into lane 1 pending, which is made
+      16: begin
+        queue_lane_control(1, 8'h01);
+        wait_packet_end(20, "lane 1 control packet before pc_sw_rst_n");
+        next_sw_rst_n = 1'b0;
+        cycles(RESET_CYCLES);
+        next_sw_rst_n = 1'b1;
+        wait_ready(4'b1100, RESET_CYCLES, "after pc_sw_rst_n with a lane 1 write pending");
+        setting[1] = 1'b1;
+      end
+
+      17: control_after_switched_reset(setting);
+      19: control_power_cycle(setting);
+      20: begin
+        for (int lane = 0; lane < LANES; lane++) begin
+          write_boundary(lane, setting);
+        end
+      end
+      default: ;
+    endcase
+  endtask
+
+  task automatic test_lane_control();
+    string steps [21] = '{"after power-on", "after reserved control bits", "after dropped packets",
+                          "after writes into isolated lanes", "after writes into lanes held in reset",
+                          "after a lane 0 packet split by value bytes", "after a lane 2 packet split by value bytes",
+                          "after writes in traffic on one lane", "after writes in traffic on every lane",
+                          "with the rule off on every lane", "after rst_n inside a packet",
+                          "after rst_n with a write pending", "after a packet at the end of rst_n",
+                          "with the rule off on every lane", "after pc_sw_rst_n inside a packet",
+                          "after pc_sw_rst_n with a lane 3 write pending", "after pc_sw_rst_n with a lane 1 write pending",
+                          "after a control byte at the end of pc_sw_rst_n", "with the rule off on every lane",
+                          "after power-down and power-up of lanes 2 and 3",
+                          "after table and lane control writes beside one-byte values"};
+    bit [LANES-1:0] setting = '1;
+    int done_before = done_count;
+    int drop_before = drop_count;
+    set_ready(100, 100);
+    set_valid(100);
+    config_mix_pct = 100;
+    for (int step = 0; step < 21; step++) begin
+      quiet({"before the step ", steps[step]});
+      lane_control_step(step, setting);
+      probe_tabs(setting, steps[step]);
+    end
+    $display("lane control: %0d packets applied and %0d dropped, %0d writes met a byte at the edge after the packet, %0d an open value",
+             done_count - done_before, drop_count - drop_before, boundary_bytes, boundary_open);
+  endtask
+
   // CLOCK
   initial begin
     automatic real half_ns = 0.8;
@@ -3082,7 +3639,10 @@
       "reset_both": test_reset_both();
       "power": test_power();
       "full_tables": test_full_tables();
-      "htab": test_htab();
+      "htab": begin
+        test_htab();
+        test_lane_control();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     drain(2000, "end of run");
@@ -3118,6 +3678,7 @@
       for (int sid = 0; sid < STREAMS; sid++) begin
         clear_stream(lane, sid);
       end
+      lane_tab_plain[lane] = 1'b1;
       for (int m = 0; m < HISTORY; m++) begin
         ready_history[lane][m] = 1'b1;
       end
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -562,6 +562,185 @@
         block.value_byte(3, 0, ord("a"), True)
 
 
+# LANE CONTROL
+
+PLAIN_TABS = [0, FLAG_CONTROL, FLAG_BAD_ESCAPE]
+FLAGGED_TABS = [FLAG_CONTROL, FLAG_CONTROL, FLAG_BAD_ESCAPE | FLAG_CONTROL]
+
+
+def control_packet(lane, control):
+    return bytes([hvn.CFG_CONTROL | lane << 4, control])
+
+
+def tab_flags(block, lane):
+    """Flags of a plain tab, a decoded tab and a tab that breaks an escape, each a value of its own."""
+    return [block.value(lane, 30, value)[1].flags for value in (b"\t", b"%09", b"%4\t")]
+
+
+def send_packet(block, packet):
+    for index, byte in enumerate(packet):
+        block.config_byte(byte, index == len(packet) - 1)
+
+
+@pytest.mark.parametrize("value, output, flags", [
+    (b"\t", b"\t", FLAG_CONTROL),
+    (b"a\tB", b"a\tb", FLAG_CONTROL),
+    (b"%09", b"\t", FLAG_CONTROL),
+    (b"%4\t", b"\t", FLAG_BAD_ESCAPE | FLAG_CONTROL),
+    (b"%\t", b"\t", FLAG_BAD_ESCAPE | FLAG_CONTROL),
+    (b"\t%25", b"\t%", FLAG_CONTROL | FLAG_DOUBLE_ESCAPE),
+    (b"%25", b"%", FLAG_DOUBLE_ESCAPE),
+    (b"ab", b"ab", 0),
+], ids=lambda value: value.hex() if isinstance(value, bytes) else str(value))
+def test_plain_tab_is_control_byte_when_rule_is_off(value, output, flags):
+    assert hvn.normalize_value(value, tab_plain=False) == (output, flags)
+
+
+def test_tab_rule_changes_nothing_but_plain_tabs():
+    generator = random.Random(5)
+    for _ in range(2000):
+        value = gen_cases.random_value(generator).replace(b"\t", b"")
+        if value:
+            assert hvn.normalize_value(value, tab_plain=False) == hvn.normalize_value(value)
+
+
+def test_tab_rule_on_after_power_on(block):
+    assert [tab_flags(block, lane) for lane in range(hvn.LANES)] == [PLAIN_TABS] * hvn.LANES
+
+
+def test_control_packet_sets_each_lane_alone(block):
+    expected = [PLAIN_TABS] * hvn.LANES
+    for lane in range(hvn.LANES):
+        assert block.configure(control_packet(lane, 0x00)) == "done"
+        expected[lane] = FLAGGED_TABS
+        assert [tab_flags(block, other) for other in range(hvn.LANES)] == expected
+    for lane in range(hvn.LANES):
+        assert block.configure(control_packet(lane, 0x01)) == "done"
+        expected[lane] = PLAIN_TABS
+        assert [tab_flags(block, other) for other in range(hvn.LANES)] == expected
+
+
+@pytest.mark.parametrize("control, tabs", [
+    (0xFF, PLAIN_TABS),
+    (0x03, PLAIN_TABS),
+    (0xFE, FLAGGED_TABS),
+    (0x80, FLAGGED_TABS),
+], ids=lambda value: f"{value:02x}" if isinstance(value, int) else "")
+def test_reserved_control_bits_ignored(block, control, tabs):
+    assert block.configure(control_packet(2, 0x01 ^ tabs[0])) == "done"
+    assert block.configure(control_packet(2, control)) == "done"
+    assert tab_flags(block, 2) == tabs
+
+
+@pytest.mark.parametrize("packet", [
+    bytes([hvn.CFG_CONTROL | 1 << 4]),
+    bytes([hvn.CFG_CONTROL | 1 << 4, 0x00, 0x00]),
+    bytes([hvn.CFG_CONTROL | 1 << 4 | 1 << 6, 0x00]),
+    bytes([hvn.CFG_CONTROL | 1 << 4 | 1 << 7, 0x00]),
+    bytes([hvn.CFG_CONTROL | 1 << 4 | 3 << 6, 0x00]),
+], ids=lambda packet: packet.hex())
+def test_malformed_control_packet_dropped(block, packet):
+    assert block.configure(packet) == "drop"
+    assert tab_flags(block, 1) == PLAIN_TABS
+    assert block.configure(control_packet(1, 0x00)) == "done"
+
+
+@pytest.mark.parametrize("target", [0, 1, 2, 3])
+def test_control_write_pauses_its_lane_and_lane_0(block, target):
+    send_packet(block, control_packet(target, 0x00))
+    assert [block.ready(lane) for lane in range(4)] == [lane not in (0, target) for lane in range(4)]
+    assert block.commit_write() == "done"
+    assert all(block.ready(lane) for lane in range(4))
+
+
+def test_open_value_takes_new_rule_after_pause(block):
+    block.value_byte(1, 2, 0x09, False)
+    block.value_byte(1, 3, ord("a"), False)
+    assert block.configure(control_packet(1, 0x00)) == "done"
+    assert block.value_byte(1, 2, ord("b"), True)[1].flags == 0
+    assert block.value_byte(1, 3, 0x09, True)[1].flags == FLAG_CONTROL
+    block.value_byte(1, 2, 0x09, False)
+    assert block.configure(control_packet(1, 0x01)) == "done"
+    assert block.value_byte(1, 2, ord("b"), True)[1].flags == FLAG_CONTROL
+
+
+def test_lane_0_value_bytes_between_control_bytes(block):
+    packet = control_packet(0, 0x00)
+    block.config_byte(packet[0], False)
+    assert block.value_byte(0, 4, 0x09, True)[1].flags == 0
+    block.value_byte(0, 5, 0x09, False)
+    block.config_byte(packet[1], True)
+    assert block.commit_write() == "done"
+    assert block.value_byte(0, 5, ord("c"), True)[1].flags == 0
+    assert tab_flags(block, 0) == FLAGGED_TABS
+
+
+@pytest.mark.parametrize("lane", [2, 3])
+@pytest.mark.parametrize("condition", ["isolated", "reset"])
+def test_control_write_to_switched_lane_off_dropped(block, lane, condition):
+    if condition == "isolated":
+        block.set_isolation(True)
+    else:
+        block.assert_switched_reset()
+    assert block.configure(control_packet(lane, 0x00)) == "drop"
+    assert block.configure(control_packet(1, 0x00)) == "done"
+    block.set_isolation(False)
+    block.release_switched_reset()
+    assert tab_flags(block, lane) == PLAIN_TABS
+    assert tab_flags(block, 1) == FLAGGED_TABS
+
+
+def test_control_write_isolation_decided_in_write_cycle(block):
+    send_packet(block, control_packet(3, 0x00))
+    block.set_isolation(True)
+    assert block.commit_write() == "drop"
+    block.set_isolation(False)
+    assert tab_flags(block, 3) == PLAIN_TABS
+
+
+def test_switched_reset_drops_pending_control_write(block):
+    send_packet(block, control_packet(2, 0x00))
+    assert block.assert_switched_reset() == "drop"
+    assert block.commit_write() is None
+    block.release_switched_reset()
+    assert tab_flags(block, 2) == PLAIN_TABS
+
+
+def test_block_reset_restores_tab_rule_and_discards_control_write(block):
+    for lane in range(hvn.LANES):
+        block.configure(control_packet(lane, 0x00))
+    send_packet(block, control_packet(1, 0x00))
+    block.reset()
+    assert block.commit_write() is None
+    assert [tab_flags(block, lane) for lane in range(hvn.LANES)] == [PLAIN_TABS] * hvn.LANES
+    assert block.configure(control_packet(1, 0x00)) == "done"
+    assert tab_flags(block, 1) == FLAGGED_TABS
+
+
+def test_switched_reset_restores_switched_lanes_only(block):
+    for lane in range(hvn.LANES):
+        block.configure(control_packet(lane, 0x00))
+    block.assert_switched_reset()
+    block.release_switched_reset()
+    assert [tab_flags(block, lane) for lane in range(hvn.LANES)] == [FLAGGED_TABS] * 2 + [PLAIN_TABS] * 2
+    assert block.configure(control_packet(3, 0x00)) == "done"
+    assert tab_flags(block, 3) == FLAGGED_TABS
+
+
+def test_power_cycle_restores_switched_tab_rule(block):
+    for lane in range(hvn.LANES):
+        block.configure(control_packet(lane, 0x00))
+    block.set_isolation(True)
+    block.assert_switched_reset()
+    block.power_off_switched()
+    assert block.configure(control_packet(2, 0x00)) == "drop"
+    block.release_switched_reset()
+    block.set_isolation(False)
+    for lane in (2, 3):
+        load_lane(block, lane)
+    assert [tab_flags(block, lane) for lane in range(hvn.LANES)] == [FLAGGED_TABS] * 2 + [PLAIN_TABS] * 2
+
+
 # VERDICT ORDER AND LATENCY
 
 def test_order_lower_lane_first_in_a_cycle():
