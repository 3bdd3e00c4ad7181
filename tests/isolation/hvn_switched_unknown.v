// Switched partition while unpowered: every output unknown.
module hvn_switched (
  input          clk,
  input          rst,
  input          scan_en,
  input  [2:0]   scan_in,
  output [2:0]   scan_out,
  input  [1:0]   in_valid,
  input  [15:0]  in_data,
  input  [11:0]  in_sid,
  input  [1:0]   in_last,
  output [1:0]   in_ready,
  input  [1:0]   credit_ok,
  output [1:0]   take,
  output [1:0]   take_last,
  input  [1:0]   pause,
  output [1:0]   drained,
  input  [1:0]   wr_valid,
  input  [1:0]   wr_kind,
  input          wr_engine,
  input          wr_bank,
  input  [7:0]   wr_addr,
  input  [127:0] wr_data,
  output [15:0]  map_byte,
  input  [9:0]   map_class,
  output [1:0]   nrm_valid,
  output [15:0]  nrm_data,
  output [11:0]  nrm_sid,
  output [1:0]   nrm_last,
  output [1:0]   nrm_none,
  output [1:0]   vrd_valid,
  output [11:0]  vrd_sid,
  output [3:0]   vrd_match,
  output [5:0]   vrd_flags,
  output [127:0] vrd_record,
  output [1:0]   busy
);

  assign scan_out = 3'bx;
  assign in_ready = 2'bx;
  assign take = 2'bx;
  assign take_last = 2'bx;
  assign drained = 2'bx;
  assign map_byte = 16'bx;
  assign nrm_valid = 2'bx;
  assign nrm_data = 16'bx;
  assign nrm_sid = 12'bx;
  assign nrm_last = 2'bx;
  assign nrm_none = 2'bx;
  assign vrd_valid = 2'bx;
  assign vrd_sid = 12'bx;
  assign vrd_match = 4'bx;
  assign vrd_flags = 6'bx;
  assign vrd_record = 128'bx;
  assign busy = 2'bx;

endmodule
