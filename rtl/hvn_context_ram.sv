// Suspended stream context of one lane on a 64x21 single-port macro.
module hvn_context_ram
  import hvn_pkg::*;
(
  input  logic                 clk,
  input  logic                 ce,
  input  logic                 we,
  input  logic [SID_W-1:0]     addr,
  input  logic [CONTEXT_W-1:0] wdata,
  output logic [CONTEXT_W-1:0] rdata
);

  fakeram7_64x21 u_ram (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
