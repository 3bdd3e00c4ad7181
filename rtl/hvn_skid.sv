// One-word skid register that ends an output port's ready on a single flop.
module hvn_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             held              // a word waits in the skid register
);

  // STATE
  logic skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= out_valid & ~out_ready;
    end
  end

  // DATA
  // The word is loaded whenever the skid is empty, whether or not the port
  // takes it, so that the port's ready never reaches a clock-gate enable.
  logic data_clk;
  logic [WIDTH-1:0] skid_data;

  hvn_clock_gate u_gate (
    .clk(clk),
    .enable(rst | (~skid_valid & in_valid)),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    skid_data <= rst ? '0 : in_data;
  end

  // PORT
  assign in_ready = ~skid_valid;
  assign out_valid = skid_valid | in_valid;
  assign out_data = skid_valid ? skid_data : in_data;
  assign held = skid_valid;

endmodule
