// Counts the clock edges that a clock gate passes, over a window of the run.
`timescale 1ns / 1ps

module hvn_gate_count (
  input logic clk,
  input logic gated_clk
);

  real from_ns;
  real to_ns;
  int step_cycles;              // print the running counts every so many cycles, or never at 0
  longint unsigned edges;       // rising edges of the free clock in the window
  longint unsigned gated_edges; // rising edges at the gate output in the window
  longint unsigned all_edges;
  longint unsigned all_gated_edges;

  initial begin
    from_ns = 0.0;
    to_ns = 1.0e15;
    step_cycles = 0;
    edges = 0;
    gated_edges = 0;
    all_edges = 0;
    all_gated_edges = 0;
    void'($value$plusargs("gate_from_ns=%f", from_ns));
    void'($value$plusargs("gate_to_ns=%f", to_ns));
    void'($value$plusargs("gate_step_cycles=%d", step_cycles));
  end

  always @(posedge clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      edges <= edges + 1;
    end
    all_edges <= all_edges + 1;
    if (step_cycles > 0 && all_edges % longint'(step_cycles) == 0) begin
      $display("STEP %m %0d %0d %0d", int'($realtime), all_edges, all_gated_edges);
    end
  end

  always @(posedge gated_clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      gated_edges <= gated_edges + 1;
    end
    all_gated_edges <= all_gated_edges + 1;
  end

  final begin
    $display("GATE %m %0d %0d", gated_edges, edges);
  end

endmodule

bind hvn_clock_gate hvn_gate_count u_gate_count (
  .clk      (clk),
  .gated_clk(gated_clk)
);
