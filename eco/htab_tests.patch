--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -70,6 +70,10 @@ def directed_values():
 
     # longest values
     values += [b"A" * 64, b"%41" * 21 + b"B", b"%" * 64, b"%4" * 32, b"%25" * 21 + b"%"]
+
+    # plain tabs, decoded tabs and tabs that break an escape
+    values += [b"\t", b"\tab", b"ab\t", b"A\tB", b"a\t\tb", b"%09", b"a%09b", b"\t%09", b"%09\t",
+               b"a%4\t", b"%0\t", b"%\t", b"a%4\tb", b"%0\t%09", b"\t\x08", b"\x0b\t", b"\t\x19", b"\t\x7f"]
     return values
 
 
--- a/model/hvn_model.py
+++ b/model/hvn_model.py
@@ -38,6 +38,7 @@ ESCAPE_W = 5
 STATE_W = 8
 
 PERCENT = 0x25
+TAB = 0x09
 
 
 class NotReady(Exception):
@@ -101,7 +102,9 @@ def normalize_step(escape, byte, last):
             escape = ESCAPE_PERCENT
         else:
             output = fold(fresh)
-            if is_control(fresh):
+            # A plain tab is legal in a field value. Only a decoded %09
+            # counts as a control byte.
+            if is_control(fresh) and fresh != TAB:
                 flags |= FLAG_CONTROL
 
     # value ends inside an escape
--- a/tb/hvn_tb.sv
+++ b/tb/hvn_tb.sv
@@ -15,7 +15,7 @@ module hvn_tb;
   localparam int NORMALIZED_LATENCY = 4;
   localparam int NRM_QUEUE = 16;
   localparam int PULSE_BOUND = 16;
-  localparam string REFERENCE_FILE = "tests/cases/normalize.memh";
+  localparam string REFERENCE_FILE = "build/eco/src/tests/cases/normalize.memh";
   localparam int REFERENCE_BYTES = 65536;
 
   // TYPES
@@ -589,6 +589,8 @@ module hvn_tb;
   endfunction
 
   // NORMALIZER MODEL
+  localparam logic [7:0] TAB = 8'h09;
+
   function automatic bit is_hex(logic [7:0] value);
     return (value >= "0" && value <= "9") || (value >= "a" && value <= "f") || (value >= "A" && value <= "F");
   endfunction
@@ -623,7 +625,8 @@ module hvn_tb;
           end else begin
             emit = 1'b1;
             out_byte = fold(in_byte);
-            if (in_byte < 8'h20 || in_byte == 8'h7f) next.flags[0] = 1'b1;
+            // a plain tab is no control byte, a decoded one is
+            if ((in_byte < 8'h20 && in_byte != TAB) || in_byte == 8'h7f) next.flags[0] = 1'b1;
           end
         end
         2'd1: begin
@@ -1670,6 +1673,22 @@ module hvn_tb;
     end
   endtask
 
+  task automatic wait_directed(int limit, string what);
+    int waited = 0;
+    int left = 1;
+    while (left > 0 && waited < limit) begin
+      cycle();
+      waited++;
+      left = 0;
+      for (int lane = 0; lane < LANES; lane++) begin
+        left += directed_length[lane].size();
+      end
+    end
+    if (left > 0) begin
+      fail($sformatf("%s: %0d directed values unsent after %0d cycles", what, left, limit));
+    end
+  endtask
+
   task automatic switched_reset(int length, string what);
     next_sw_rst_n = 1'b0;
     cycles(length);
@@ -2752,8 +2771,6 @@ module hvn_tb;
   // FULL TABLE RUN
   task automatic test_full_tables();
     int start = edge_count;
-    int waited = 0;
-    int left;
     int missing = 0;
     int accepting = 0;
     set_ready(100, 100);
@@ -2782,15 +2799,7 @@ module hvn_tb;
     end
     all_lanes_traffic(16, 2, 12, 1, 6, 0, 0, 0);
     start = edge_count;
-    left = 1;
-    while (left > 0 && waited < 20000) begin
-      cycle();
-      waited++;
-      left = 0;
-      for (int lane = 0; lane < LANES; lane++) begin
-        left += directed_length[lane].size();
-      end
-    end
+    wait_directed(20000, "directed values");
     finish_values(400, "directed values");
     $display("full_tables: directed values sent in %0d cycles", edge_count - start);
 
@@ -2814,6 +2823,186 @@ module hvn_tb;
     $display("full_tables: %0d of %0d final states reached, %0d of them accepting", LANES * 512 - missing, LANES * 512, accepting);
   endtask
 
+  // TABS
+  string tab_value [$];
+
+  function automatic void text_bytes(string text, output logic [7:0] bytes [$]);
+    bytes.delete();
+    for (int i = 0; i < text.len(); i++) begin
+      bytes.push_back(text[i]);
+    end
+  endfunction
+
+  // Each case is checked against the bench model before it is sent, so that a fault of the model
+  // shows apart from a fault of the block.
+  function automatic void add_tab_case(string value, string normalized, logic [2:0] flags);
+    logic [7:0] bytes [$];
+    logic [7:0] wanted [$];
+    logic [7:0] result [$];
+    logic [2:0] result_flags;
+    text_bytes(value, bytes);
+    text_bytes(normalized, wanted);
+    model_value(bytes, result, result_flags);
+    if (!same_bytes(result, wanted) || result_flags != flags) begin
+      fail($sformatf("bench: model gives %s flags %b for tab case %s, the rule %s flags %b",
+                     byte_text(result), result_flags, byte_text(bytes), byte_text(wanted), flags));
+    end
+    tab_value.push_back(value);
+  endfunction
+
+  function automatic void tab_cases();
+    // plain tabs at the first, a middle and the last byte
+    add_tab_case("\t", "\t", 3'b000);
+    add_tab_case("\tab", "\tab", 3'b000);
+    add_tab_case("a\tb", "a\tb", 3'b000);
+    add_tab_case("ab\t", "ab\t", 3'b000);
+    add_tab_case("A\t\tZ", "a\t\tz", 3'b000);
+    add_tab_case("%25\t", "%\t", 3'b100);
+
+    // decoded tabs
+    add_tab_case("%09", "\t", 3'b001);
+    add_tab_case("a%09b", "a\tb", 3'b001);
+    add_tab_case("\t%09", "\t\t", 3'b001);
+    add_tab_case("%09\t", "\t\t", 3'b001);
+    add_tab_case("%0%09", "\t", 3'b011);
+
+    // tabs that break an escape
+    add_tab_case("a%4\t", "a\t", 3'b010);
+    add_tab_case("a%4\tb", "a\tb", 3'b010);
+    add_tab_case("%0\t", "\t", 3'b010);
+    add_tab_case("%0\tx", "\tx", 3'b010);
+    add_tab_case("%\t", "\t", 3'b010);
+    add_tab_case("%\t%", "\t%", 3'b010);
+    add_tab_case("%0\t%09", "\t\t", 3'b011);
+
+    // other control bytes beside a tab
+    add_tab_case("\t\001", "\t\001", 3'b001);
+    add_tab_case("\010\t", "\010\t", 3'b001);
+    add_tab_case("\t\012", "\t\012", 3'b001);
+    add_tab_case("\013\t", "\013\t", 3'b001);
+    add_tab_case("\t\031", "\t\031", 3'b001);
+    add_tab_case("\t\177", "\t\177", 3'b001);
+    add_tab_case("%4\001\t", "\001\t", 3'b011);
+  endfunction
+
+  function automatic void send_tab_case(int lane, int sid, int number);
+    logic [7:0] bytes [$];
+    text_bytes(tab_value[number], bytes);
+    send_value(lane, sid, bytes);
+  endfunction
+
+  // Every case opens in its own stream, and the lane then takes one byte of each open stream in
+  // turn, so that escape state and flags pass through the context store between bytes.
+  function automatic void interleave_tab_cases(int lane, int first_sid, int rotate);
+    int count = tab_value.size();
+    int position [$];
+    int number;
+    int sent = 1;
+    for (int i = 0; i < count; i++) begin
+      position.push_back(0);
+    end
+    while (sent > 0) begin
+      sent = 0;
+      for (int i = 0; i < count; i++) begin
+        number = (i + rotate) % count;
+        if (position[i] < tab_value[number].len()) begin
+          source[lane].push_back('{data: tab_value[number][position[i]], sid: 6'((first_sid + i) % STREAMS),
+                                   last: position[i] == tab_value[number].len() - 1, cfg: 1'b0});
+          position[i]++;
+          sent++;
+        end
+      end
+    end
+  endfunction
+
+  function automatic logic [7:0] tab_byte(int lane);
+    int roll = pick(0, 99);
+    if (roll < 30) return TAB;
+    if (roll < 40) return control_byte();
+    if (roll < 50) return "%";
+    if (roll < 65) return hex_char(4'(pick(0, 15)));
+    return plain_byte(lane);
+  endfunction
+
+  // Random values rich in tabs, escaped tabs and escapes broken by a tab, for the generator.
+  function automatic void queue_tab_values(int lane, int count);
+    int length;
+    int position;
+    logic [7:0] value [$];
+    for (int n = 0; n < count; n++) begin
+      length = pick(1, 12);
+      value.delete();
+      while (value.size() < length) begin
+        case (pick(0, 5))
+          0: begin
+            value.push_back("%");
+            value.push_back("0");
+            value.push_back("9");
+          end
+          1: begin
+            value.push_back("%");
+            value.push_back(hex_char(4'(pick(0, 15))));
+            value.push_back(TAB);
+          end
+          2: begin
+            value.push_back("%");
+            value.push_back(TAB);
+          end
+          default: value.push_back(tab_byte(lane));
+        endcase
+      end
+      for (position = 0; position < length; position++) begin
+        directed_bytes[lane].push_back(value[position]);
+      end
+      directed_length[lane].push_back(length);
+    end
+  endfunction
+
+  task automatic test_htab();
+    int start;
+    set_ready(100, 100);
+    set_valid(100);
+    check_nrm_latency = 1'b1;
+    tab_cases();
+
+    // a lone tab on each lane, at the stated latencies
+    for (int lane = 0; lane < LANES; lane++) begin
+      lone_value(lane, 20 + lane, TAB);
+    end
+
+    // each case alone, on a lane of its own
+    for (int i = 0; i < tab_value.size(); i++) begin
+      send_tab_case(i % LANES, i, i);
+      wait_verdicts(4'b1111, 60, $sformatf("tab case %0d", i));
+    end
+
+    // each case on every lane at once
+    for (int i = 0; i < tab_value.size(); i++) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        send_tab_case(lane, 32 + i, i);
+      end
+    end
+    wait_verdicts(4'b1111, 600, "tab cases on every lane");
+
+    // every case in its own stream, interleaved byte by byte, on every lane
+    for (int lane = 0; lane < LANES; lane++) begin
+      interleave_tab_cases(lane, 16 * lane, 7 * lane);
+    end
+    wait_verdicts(4'b1111, 1000, "interleaved tab cases");
+
+    // random values rich in tabs over eight streams a lane
+    for (int lane = 0; lane < LANES; lane++) begin
+      queue_tab_values(lane, 100);
+    end
+    all_lanes_traffic(8, 1, 12, 1, 3, 0, 0, 0);
+    enforce_contract = 1'b1;
+    start = edge_count;
+    wait_directed(3000, "tab values");
+    finish_values(400, "tab values");
+    check_nrm_latency = 1'b0;
+    $display("htab: %0d cases checked against the rule, tab values sent in %0d cycles", tab_value.size(), edge_count - start);
+  endtask
+
   // CLOCK
   initial begin
     automatic real half_ns = 0.8;
@@ -2864,6 +3053,7 @@ module hvn_tb;
       "reset_both": class_mask = 5'h05;
       "power": class_mask = 5'h1a;
       "full_tables": class_mask = 5'h17;
+      "htab": class_mask = 5'h09;
       default: class_mask = 5'h00;
     endcase
     if (test_name == "full_tables") begin
@@ -2885,6 +3075,7 @@ module hvn_tb;
       "reset_both": test_reset_both();
       "power": test_power();
       "full_tables": test_full_tables();
+      "htab": test_htab();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     drain(2000, "end of run");
--- a/tests/cases/normalize.memh
+++ b/tests/cases/normalize.memh
@@ -4310,7 +4310,7 @@ ff
 61
 09
 62
-01
+00
 02
 0d
 0a
@@ -5043,6 +5043,157 @@ fe
 25
 25
 06
+01
+09
+01
+09
+00
+03
+09
+61
+62
+03
+09
+61
+62
+00
+03
+61
+62
+09
+03
+61
+62
+09
+00
+03
+41
+09
+42
+03
+61
+09
+62
+00
+04
+61
+09
+09
+62
+04
+61
+09
+09
+62
+00
+03
+25
+30
+39
+01
+09
+01
+05
+61
+25
+30
+39
+62
+03
+61
+09
+62
+01
+04
+09
+25
+30
+39
+02
+09
+09
+01
+04
+25
+30
+39
+09
+02
+09
+09
+01
+04
+61
+25
+34
+09
+02
+61
+09
+02
+03
+25
+30
+09
+01
+09
+02
+02
+25
+09
+01
+09
+02
+05
+61
+25
+34
+09
+62
+03
+61
+09
+62
+02
+06
+25
+30
+09
+25
+30
+39
+02
+09
+09
+03
+02
+09
+08
+02
+09
+08
+01
+02
+0b
+09
+02
+0b
+09
+01
+02
+09
+19
+02
+09
+19
+01
+02
+09
+7f
+02
+09
+7f
+01
 09
 2d
 25
@@ -11478,946 +11629,4 @@ a0
 63
 77
 00
-33
-4c
-61
-38
-5d
-34
-61
-49
-a1
-25
-28
-25
-61
-20
-65
-41
-c3
-5a
-34
-66
-3d
-25
-25
-32
-33
-25
-63
-49
-43
-38
-21
-21
-04
-25
-25
-24
-25
-50
-64
-45
-25
-44
-50
-6c
-45
-ee
-25
-2b
-25
-61
-61
-63
-23
-6c
-61
-38
-5d
-34
-61
-69
-a1
-28
-20
-65
-61
-c3
-7a
-34
-66
-3d
-23
-69
-63
-38
-21
-21
-04
-24
-70
-64
-65
-70
-6c
-65
-ee
-2b
-aa
-63
-03
-1f
-44
-6b
-6e
-35
-25
-45
-61
-40
-41
-09
-2a
-34
-3e
-31
-25
-25
-32
-5a
-1a
-c3
-58
-7e
-7c
-25
-63
-25
-37
-56
-05
-55
-55
-16
-64
-6b
-6e
-35
-ea
-40
-61
-09
-2a
-34
-3e
-31
-7a
-1a
-c3
-78
-7e
-7c
-76
-05
-75
-75
-03
-02
-25
-37
-01
-25
-02
-0b
-44
-46
-45
-39
-48
-61
-5e
-4e
-72
-51
-2a
-0b
-64
-66
-65
-39
-68
-61
-5e
-6e
-72
-71
-2a
-00
-1b
-64
-38
-db
-41
-25
-53
-25
-42
-20
-25
-58
-25
-31
-37
-0b
-51
-65
-57
-36
-1e
-44
-25
-45
-25
-4f
-46
-25
-12
-64
-38
-db
-61
-73
-20
-78
-17
-0b
-71
-65
-77
-36
-1e
-64
-6f
-66
-25
-03
-35
-36
-25
-4a
-2e
-21
-43
-25
-25
-30
-7a
-35
-64
-38
-43
-62
-5a
-45
-69
-54
-5a
-47
-46
-60
-0d
-32
-31
-4f
-37
-52
-7e
-32
-31
-34
-41
-4c
-4f
-51
-6c
-a4
-32
-4a
-30
-25
-25
-4d
-41
-62
-72
-25
-45
-62
-40
-4d
-2d
-36
-6a
-2e
-21
-63
-7a
-35
-64
-38
-63
-62
-7a
-65
-69
-74
-7a
-67
-66
-60
-0d
-32
-31
-6f
-37
-72
-7e
-32
-31
-34
-61
-6c
-6f
-71
-6c
-a4
-32
-6a
-30
-6d
-61
-62
-72
-eb
-40
-6d
-03
-1c
-61
-58
-5e
-08
-38
-33
-71
-4c
-37
-25
-45
-6a
-50
-25
-5b
-25
-31
-25
-38
-35
-53
-25
-33
-25
-3d
-42
-42
-30
-12
-61
-78
-5e
-08
-38
-33
-71
-6c
-37
-6a
-70
-5b
-85
-73
-3d
-62
-62
-30
-03
-21
-50
-dc
-26
-59
-30
-43
-25
-42
-2b
-31
-53
-71
-78
-52
-41
-64
-5a
-63
-42
-54
-25
-59
-76
-33
-49
-25
-74
-25
-36
-65
-46
-f5
-62
-1b
-70
-dc
-26
-79
-30
-63
-2b
-31
-73
-71
-78
-72
-61
-64
-7a
-63
-62
-74
-79
-76
-33
-69
-74
-6e
-66
-f5
-62
-02
-04
-a2
-25
-25
-25
-02
-a2
-25
-02
-16
-66
-65
-78
-6f
-35
-34
-44
-64
-69
-25
-25
-42
-25
-25
-68
-65
-36
-45
-37
-5a
-72
-61
-11
-66
-65
-78
-6f
-35
-34
-64
-64
-69
-68
-65
-36
-65
-37
-7a
-72
-61
-02
-32
-25
-44
-38
-76
-57
-42
-56
-25
-38
-58
-61
-41
-59
-46
-59
-20
-72
-49
-2f
-31
-4f
-25
-38
-4c
-66
-fb
-25
-43
-49
-38
-39
-59
-25
-5b
-5a
-76
-52
-32
-44
-5d
-43
-d9
-4f
-01
-30
-25
-31
-30
-5f
-39
-27
-d8
-76
-77
-62
-76
-78
-61
-61
-79
-66
-79
-20
-72
-69
-2f
-31
-6f
-6c
-66
-fb
-69
-38
-39
-79
-5b
-7a
-76
-72
-32
-64
-5d
-63
-d9
-6f
-01
-30
-10
-5f
-39
-03
-18
-66
-2f
-25
-64
-19
-48
-59
-66
-21
-64
-38
-44
-24
-67
-43
-25
-46
-36
-44
-36
-25
-68
-24
-25
-13
-66
-2f
-19
-68
-79
-66
-21
-64
-38
-64
-24
-67
-63
-f6
-64
-36
-68
-24
-25
-03
-3f
-46
-42
-25
-47
-10
-62
-43
-4b
-4c
-25
-dd
-34
-25
-33
-51
-35
-25
-19
-25
-21
-25
-25
-c4
-25
-46
-35
-25
-35
-a2
-25
-42
-43
-49
-39
-6d
-25
-37
-48
-43
-11
-56
-52
-4b
-25
-25
-39
-38
-32
-41
-54
-5c
-db
-5c
-30
-64
-41
-34
-33
-35
-1a
-2e
-7d
-6f
-2c
-66
-62
-67
-10
-62
-63
-6b
-6c
-dd
-34
-71
-35
-19
-21
-c4
-f5
-a2
-bc
-69
-39
-6d
-68
-63
-11
-76
-72
-6b
-98
-32
-61
-74
-5c
-db
-5c
-30
-64
-61
-34
-33
-35
-1a
-2e
-7d
-6f
-03
-2a
-55
-55
-4e
-66
-25
-28
-63
-25
-fb
-53
-33
-17
-25
-69
-43
-35
-25
-64
-20
-38
-25
-4f
-71
-36
-33
-07
-38
-25
-75
-2f
-65
-61
-32
-25
-25
-46
-25
-25
-7a
-6a
-25
-50
-1d
-75
-75
-6e
-66
-28
-63
-fb
-73
-33
-17
-69
-63
-35
-20
-38
-6f
-71
-36
-33
-07
-38
-75
-2f
-65
-61
-32
-7a
-6a
-70
-03
-1f
-25
-25
-25
-57
-3f
-27
-25
-6e
-25
-25
-66
-58
-40
-31
-79
-43
-16
-25
-35
-39
-68
-38
-bb
-25
-53
-25
-39
-12
-25
-25
-25
-11
-77
-3f
-27
-6e
-78
-40
-31
-79
-63
-16
-79
-68
-38
-bb
-73
-12
-25
-03
-12
-67
-5a
-25
-29
-54
-57
-2f
-42
-25
-45
-48
-25
-31
-43
-37
-25
-45
-46
-0b
-67
-7a
-29
-74
-77
-2f
-62
-68
-1c
-37
-ef
-03
-04
-6e
-42
-31
-6c
-04
-6e
-62
-31
-6c
-00
-14
-30
-25
-33
-4e
-32
-24
-5d
-25
-25
-17
-25
-71
-3e
-45
-81
-36
-4a
-47
-53
-59
-0f
-30
-6e
-32
-24
-5d
-17
-71
-3e
-65
-81
-36
-6a
-67
-73
-79
-03
 00
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -183,10 +183,48 @@ def test_control_flag_plain_and_decoded():
     for byte in range(256):
         control = FLAG_CONTROL if byte < 0x20 or byte == 0x7F else 0
         assert hvn.normalize_value(f"%{byte:02x}".encode())[1] & FLAG_CONTROL == control
-        if byte != 0x25:
+        if byte not in (0x09, 0x25):
             assert hvn.normalize_value(bytes([byte]))[1] == control
 
 
+# TABS
+
+@pytest.mark.parametrize("value, output, flags", [
+    (b"\t", b"\t", 0),
+    (b"\tab", b"\tab", 0),
+    (b"a\tb", b"a\tb", 0),
+    (b"ab\t", b"ab\t", 0),
+    (b"A\t\tB", b"a\t\tb", 0),
+    (b"%09", b"\t", FLAG_CONTROL),
+    (b"a%09b", b"a\tb", FLAG_CONTROL),
+    (b"\t%09", b"\t\t", FLAG_CONTROL),
+    (b"a%4\t", b"a\t", FLAG_BAD_ESCAPE),
+    (b"a%4\tb", b"a\tb", FLAG_BAD_ESCAPE),
+    (b"%0\t", b"\t", FLAG_BAD_ESCAPE),
+    (b"%\t", b"\t", FLAG_BAD_ESCAPE),
+    (b"%0\t%09", b"\t\t", FLAG_BAD_ESCAPE | FLAG_CONTROL),
+    (b"\t\x08", b"\t\x08", FLAG_CONTROL),
+    (b"\x0b\t", b"\x0b\t", FLAG_CONTROL),
+    (b"\t\x19", b"\t\x19", FLAG_CONTROL),
+    (b"\t\x7f", b"\t\x7f", FLAG_CONTROL),
+], ids=lambda value: value.hex() if isinstance(value, bytes) else str(value))
+def test_plain_tab_is_no_control_byte(value, output, flags):
+    assert hvn.normalize_value(value) == (output, flags)
+
+
+def test_tab_rule_per_stream(block):
+    values = {1: b"%0\tx", 2: b"%09\t", 3: b"\ty"}
+    order = [(1, 0), (2, 0), (1, 1), (2, 1), (3, 0), (1, 2), (2, 2), (3, 1), (1, 3), (2, 3)]
+    verdicts = {}
+    for sid, index in order:
+        value = values[sid]
+        verdict = block.value_byte(0, sid, value[index], index == len(value) - 1)[1]
+        if verdict is not None:
+            verdicts[sid] = verdict
+    assert {sid: verdict.flags for sid, verdict in verdicts.items()} == {1: FLAG_BAD_ESCAPE, 2: FLAG_CONTROL, 3: 0}
+    assert all(verdicts[sid] == expected_verdict(0, sid, value) for sid, value in values.items())
+
+
 def test_double_escape_starts_no_escape():
     assert hvn.normalize_value(b"%25") == (b"%", FLAG_DOUBLE_ESCAPE)
     assert hvn.normalize_value(b"%2525") == (b"%25", FLAG_DOUBLE_ESCAPE)
@@ -659,5 +697,8 @@ def test_cases_file_records():
     assert any(b"%25" in value for value in values)
     assert any(0x7F in value for value in values)
     assert any(b"%7f" in value.lower() for value in values)
+    assert any(0x09 in value for value, _, flags in records if flags == 0)
+    assert any(b"%09" in value for value in values)
+    assert any(b"%0\t" in value for value in values)
     assert all(f"%{byte:02x}".encode() in b"".join(values) for byte in range(256))
     assert all(f"%{byte:02X}".encode() in b"".join(values) for byte in range(256))
