// Reset synchronizers, pipelined reset trees and port gating of both domains.
module hvn_reset #(
  parameter int COPIES = 4,                    // leaves of the always-on tree
  parameter int PORT_GROUPS = 3,               // port groups, each gated by its own registers
  parameter int SWITCHED_GROUP = 1,            // the group of the switched lanes' ports
  parameter int BLOCK_COPIES = 1               // copies of switched_block, one for each load group
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pc_sw_rst_n,
  input  logic                   scan_mode,
  output logic                   data_sync_n,  // falls with rst_n, for the east data outputs
  output logic [PORT_GROUPS-1:0] port_open,    // the logic behind the group's ports is out of reset
  output logic [COPIES-1:0]      rst,          // always-on leaves
  output logic                   rst_switched, // to the partition, which registers it once more
  output logic [BLOCK_COPIES-1:0] switched_block // switched queues and writes held in reset
);

  // SYNCHRONIZERS
  logic rst_n_sync;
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

  hvn_test_select u_switched_bypass (
    .test_mode(scan_mode),
    .test_in(pc_sw_rst_n),
    .func_in(switched_pin_sync_n),
    .data_out(switched_sync_n)
  );

  // ALWAYS-ON TREE
  logic stage;

  always_ff @(posedge clk) begin
    stage <= ~rst_n_sync;
    rst <= {COPIES{stage}};
  end

  // SWITCHED TREE
  // The second stage here mirrors the register inside the partition, so the
  // switched ports open only once the lanes have left reset.
  // switched_block must act from the edge at which the synchronizer output
  // falls, so only its registered half is copied. A second copy of the
  // synchronizer's last stage could disagree with the first for a cycle.
  logic switched_stage;
  logic [BLOCK_COPIES-1:0] block_held;

  always_ff @(posedge clk) begin
    rst_switched <= ~switched_sync_n | ~rst_n_sync;
    block_held <= {BLOCK_COPIES{~switched_sync_n | ~rst_n_sync}};
    switched_stage <= rst_switched;
  end

  assign switched_block = {BLOCK_COPIES{~switched_sync_n}} | block_held;

  // DATA GATING
  // The east data outputs take a synchronizer copy of their own, so that their
  // wide fan-out stays off the valid and idle outputs. It may release a cycle
  // apart from the group's copy, which is harmless because the group opens
  // only after done has risen.
  hvn_reset_sync u_data_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(scan_mode),
    .rst_n_sync(data_sync_n)
  );

  // PORT GATING
  // Every port group has its own synchronizer copy and reset-done register,
  // so that both can stand beside the group's pins. rst_n still closes every
  // port at once through the copy's asynchronous clear.
  for (genvar group = 0; group < PORT_GROUPS; group++) begin : g_port
    logic sync_n;
    logic done;

    hvn_reset_sync u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(scan_mode),
      .rst_n_sync(sync_n)
    );

    if (group == SWITCHED_GROUP) begin : g_switched
      always_ff @(posedge clk) begin
        done <= ~rst[0] & ~switched_stage;
      end

      assign port_open[group] = sync_n & done & switched_sync_n;
    end else begin : g_on
      always_ff @(posedge clk) begin
        done <= ~rst[0];
      end

      assign port_open[group] = sync_n & done;
    end
  end

endmodule
