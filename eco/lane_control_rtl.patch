diff -ru a/rtl/hvn_cfg_decoder.sv b/rtl/hvn_cfg_decoder.sv
--- a/rtl/hvn_cfg_decoder.sv
+++ b/rtl/hvn_cfg_decoder.sv
@@ -1,4 +1,5 @@
-// Parser of configuration packets on lane 0 and sequencer of table writes.
+// Parser of configuration packets on lane 0 and sequencer of table and lane
+// control writes.
 module hvn_cfg_decoder
   import hvn_pkg::*;
 (
@@ -198,12 +199,39 @@
   assign armed_next = (count_next != '0) & ~bad_next & (count_next + 1'b1 == packet_length(header_next[3:0]))
                     & (header_next[3:0] == CFG_BANK || header_next[3:0] == CFG_ACCEPT || header_next[3:0] == CFG_RECORD);
 
+  // LANE CONTROL PACKETS
+  // A lane control packet (type 5) is a header and one control byte, and its
+  // header and length alone decide it. The table checks above take type 5
+  // for bad, so it has a path of its own: a good header (bits 7:6 zero) that
+  // is not the packet's last byte arms its lane as the last byte but one of a
+  // table write does, and control_armed holds the arming until the next byte.
+  // If that byte ends the packet, it is a lane write of kind 3 with the
+  // control byte in the address field; any other type 5 packet stays bad to
+  // the table checks, which drop it. The control byte is never checked, so a
+  // pause armed on the header is never followed by a drop for its content.
+  logic control_start;                         // a good type 5 header with more bytes to come
+  logic control_armed;                         // a lane control packet is one byte short
+  logic control_apply;                         // the lane control packet's second byte ends it
+
+  assign control_start = cfg_valid & ~cfg_last & (count == '0)
+                       & (cfg_data[3:0] == CFG_CONTROL) & (cfg_data[7:6] == 2'd0);
+  assign control_apply = cfg_last & control_armed;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      control_armed <= 1'b0;
+    end else begin
+      control_armed <= control_start | (~cfg_valid & control_armed);
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int lane = 0; lane < LANES; lane++) begin
       if (rst) begin
         armed[lane] <= 1'b0;
       end else begin
-        armed[lane] <= armed_next & (header_next[5:4] == 2'(lane));
+        armed[lane] <= (armed_next | control_start | (~cfg_valid & control_armed))
+                     & (header_next[5:4] == 2'(lane));
       end
     end
   end
@@ -242,7 +270,13 @@
       write_bank <= 1'b0;
       late_drop <= 1'b0;
     end else begin
-      if (apply_table) begin
+      if (control_apply) begin
+        hold <= 1'b1;
+        target <= header_now[5:4];
+        write_engine <= header_now[6];
+        write_bank <= header_now[7];
+        write_kind <= 2'd3;
+      end else if (apply_table) begin
         hold <= 1'b1;
         target <= header_now[5:4];
         write_engine <= header_now[6];
@@ -275,7 +309,7 @@
       end
       map_valid <= apply_class;
       done <= apply_class | write_now;
-      drop <= (ending & ~complete_now & ~hold) | drop_now | (late_drop & ~hold);
+      drop <= (ending & ~complete_now & ~hold & ~control_apply) | drop_now | (late_drop & ~hold);
     end
   end
 
@@ -296,10 +330,10 @@
   always_ff @(posedge clk) reset_run <= (reset_run == CHECK_RESET_RUN) ? reset_run : (rst === 1'b1) ? reset_run + 1 : 0;
 
   only_bad_ends_while_held: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_run < CHECK_RESET_RUN)
-    !(hold && ending && complete_now));
+    !(hold && ending && (complete_now || control_apply)));
 
   armed_at_table_end: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_run < CHECK_RESET_RUN)
-    apply_table == (cfg_last && armed != '0));
+    (apply_table || control_apply) == (cfg_last && armed != '0));
 `endif
 
 endmodule
diff -ru a/rtl/hvn_lane.sv b/rtl/hvn_lane.sv
--- a/rtl/hvn_lane.sv
+++ b/rtl/hvn_lane.sv
@@ -58,6 +58,7 @@
   localparam logic [1:0] WRITE_BANK = 2'd0;
   localparam logic [1:0] WRITE_ACCEPT = 2'd1;
   localparam logic [1:0] WRITE_RECORD = 2'd2;
+  localparam logic [1:0] WRITE_CONTROL = 2'd3;
 
   // INGRESS (E0)
 
@@ -138,9 +139,22 @@
 
   logic [FLAGS_W-1:0] value_flags;
 
+  // LANE CONTROL
+  // A write of kind 3 sets the tab rule from bit 0 of the address field while
+  // the lane is drained. Reset gives the rule of releases 1.1 and 2.0.
+  logic tab_plain;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      tab_plain <= 1'b1;
+    else if (wr_valid && wr_kind == WRITE_CONTROL)
+      tab_plain <= wr_addr[0];
+  end
+
   hvn_normalizer u_normalizer (
     .clk        (clk),
     .rst        (rst),
+    .tab_plain  (tab_plain),
     .in_valid   (e1_valid),
     .in_data    (e1_data),
     .in_sid     (e1_sid),
diff -ru a/rtl/hvn_normalizer.sv b/rtl/hvn_normalizer.sv
--- a/rtl/hvn_normalizer.sv
+++ b/rtl/hvn_normalizer.sv
@@ -5,6 +5,9 @@
   input  logic                clk,
   input  logic                rst,
 
+  // 1: a plain tab is no control byte; 0: it is one, as a decoded %09 is
+  input  logic                tab_plain,
+
   // E1 byte and its stream's escape state
   input  logic                in_valid,
   input  logic [BYTE_W-1:0]   in_data,
@@ -87,11 +90,12 @@
   logic              plain_tab;
 
   assign folded = (decoded >= 8'h41 && decoded <= 8'h5a) ? decoded | 8'h20 : decoded;
-  // A tab between visible characters is legal in a field value, so only a
-  // decoded %09 counts as a control byte. A tab is no hex digit, so a plain
-  // one is always processed afresh and needs no escape state here.
+  // A tab between visible characters is legal in a field value, so unless the
+  // lane's control register says otherwise only a decoded %09 counts as a
+  // control byte. A tab is no hex digit, so a plain one is always processed
+  // afresh and needs no escape state here.
   assign plain_tab = in_data == TAB;
-  assign control = (escape_done | fresh & ~fresh_percent) & (decoded < 8'h20 || decoded == 8'h7f) & ~plain_tab;
+  assign control = (escape_done | fresh & ~fresh_percent) & (decoded < 8'h20 || decoded == 8'h7f) & ~(plain_tab & tab_plain);
   assign out_valid = escape_done | (fresh & ~fresh_percent) | value_open_escape;
   assign out_data = value_open_escape ? PERCENT : folded;
 
diff -ru a/rtl/hvn_pkg.sv b/rtl/hvn_pkg.sv
--- a/rtl/hvn_pkg.sv
+++ b/rtl/hvn_pkg.sv
@@ -30,6 +30,7 @@
   localparam logic [3:0] CFG_BANK = 4'd2;
   localparam logic [3:0] CFG_ACCEPT = 4'd3;
   localparam logic [3:0] CFG_RECORD = 4'd4;
+  localparam logic [3:0] CFG_CONTROL = 4'd5;   // lane control: header and one control byte
 
   // FLAG BITS
   localparam int FLAG_CONTROL = 0;
