// Next-state bank of one engine on a 256x128 single-port macro.
module hvn_bank
  import hvn_pkg::*;
(
  input  logic               clk,
  input  logic               ce,
  input  logic               we,
  input  logic [STATE_W-1:0] addr,
  input  logic [ROW_W-1:0]   wdata,
  output logic [ROW_W-1:0]   rdata
);

  fakeram_256x128 u_ram (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
