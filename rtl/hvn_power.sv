// Isolation enables for the clamps and the idle flag of the switched lanes.
module hvn_power #(
  parameter int GROUPS = 5,                     // clamp enables, one isolation register each
  parameter int SWITCHED = 2                    // lanes in the partition
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_mode,
  input  logic                pc_sw_iso,
  input  logic [SWITCHED-1:0] busy,             // clamped lane outputs
  input  logic [SWITCHED-1:0] take,
  input  logic [SWITCHED-1:0] transfer,         // decoder port transfer in this cycle
  input  logic                merger_empty,
  input  logic                write_pending,
  output logic [GROUPS-1:0]   clamp_enable,
  output logic                isolated,
  output logic                idle
);

  // CLAMP ENABLES
  // Every group has its own register beside its clamps, so the pin reaches no
  // output through a clamp in functional mode. Scan takes the pin directly.
  logic [GROUPS-1:0] pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass <= '0;
    end else begin
      pass <= {GROUPS{~pc_sw_iso}};
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_select
    hvn_test_select u_select (
      .test_mode(scan_mode),
      .test_in(~pc_sw_iso),
      .func_in(pass[group]),
      .data_out(clamp_enable[group])
    );
  end

  assign isolated = ~pass[0];

  // IDLE
  logic quiet;

  // A table write into isolated lanes is dropped in the cycle it would be
  // made, so it does not hold idle low during an off period.
  assign quiet = ~|busy & ~|take & ~|transfer & merger_empty & ~(write_pending & pass[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= quiet;
    end
  end

endmodule
