// Reset synchronizers, pipelined reset trees and reset-done flags of both domains.
module hvn_reset #(
  parameter int COPIES = 4                     // leaves of the always-on tree
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pc_sw_rst_n,
  input  logic              scan_mode,
  output logic              rst_n_sync,        // falls with rst_n, for output gating
  output logic [COPIES-1:0] rst,               // always-on leaves
  output logic              done,              // always-on logic is out of reset
  output logic              rst_switched,      // to the partition, which registers it once more
  output logic              switched_block,    // switched queues and writes held in reset
  output logic              switched_open      // lanes 2 and 3 may take bytes
);

  // SYNCHRONIZERS
  logic switched_sync_n;
  logic switched_pin_sync_n;

  hvn_reset_sync u_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(scan_mode),
    .rst_n_sync(rst_n_sync)
  );

  hvn_sync u_switched_sync (
    .clk(clk),
    .data_in(pc_sw_rst_n),
    .data_out(switched_pin_sync_n)
  );

  assign switched_sync_n = scan_mode ? pc_sw_rst_n : switched_pin_sync_n;

  // ALWAYS-ON TREE
  logic stage;

  always_ff @(posedge clk) begin
    stage <= ~rst_n_sync;
    rst <= {COPIES{stage}};
    done <= ~rst[0];
  end

  // SWITCHED TREE
  // The second stage here mirrors the register inside the partition, so the
  // switched done flag rises only once the lanes have left reset.
  logic switched_stage;
  logic switched_done;

  always_ff @(posedge clk) begin
    rst_switched <= ~switched_sync_n | ~rst_n_sync;
    switched_stage <= rst_switched;
    switched_done <= ~switched_stage;
  end

  assign switched_block = ~switched_sync_n | rst_switched;
  assign switched_open = switched_sync_n & switched_done;

endmodule
