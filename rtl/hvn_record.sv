// Rule records of one engine on a 256x32 single-port macro.
module hvn_record
  import hvn_pkg::*;
(
  input  logic                clk,
  input  logic                ce,
  input  logic                we,
  input  logic [STATE_W-1:0]  addr,
  input  logic [RECORD_W-1:0] wdata,
  output logic [RECORD_W-1:0] rdata
);

  fakeram7_256x32 u_ram (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
