--- a/rtl/hvn_normalizer.sv
+++ b/rtl/hvn_normalizer.sv
@@ -26,6 +26,7 @@
 );
 
   localparam logic [BYTE_W-1:0] PERCENT = 8'h25;
+  localparam logic [BYTE_W-1:0] TAB = 8'h09;
   localparam logic [ESCAPE_W-1:0] ESCAPE_NONE = 5'd0;
   localparam logic [ESCAPE_W-1:0] ESCAPE_PERCENT = 5'd1;
 
@@ -83,9 +84,14 @@
   logic [BYTE_W-1:0] folded;
   logic [BYTE_W-1:0] out_data;
   logic              control;
+  logic              plain_tab;
 
   assign folded = (decoded >= 8'h41 && decoded <= 8'h5a) ? decoded | 8'h20 : decoded;
-  assign control = (escape_done | fresh & ~fresh_percent) & (decoded < 8'h20 || decoded == 8'h7f);
+  // A tab between visible characters is legal in a field value, so only a
+  // decoded %09 counts as a control byte. A tab is no hex digit, so a plain
+  // one is always processed afresh and needs no escape state here.
+  assign plain_tab = in_data == TAB;
+  assign control = (escape_done | fresh & ~fresh_percent) & (decoded < 8'h20 || decoded == 8'h7f) & ~plain_tab;
   assign out_valid = escape_done | (fresh & ~fresh_percent) | value_open_escape;
   assign out_data = value_open_escape ? PERCENT : folded;
 
