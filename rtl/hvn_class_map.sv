// Shared byte-to-class map in flops, one write port and a read port per lane.
module hvn_class_map #(
  parameter int READERS = 4
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   wr_valid,
  input  logic [7:0]             wr_byte,
  input  logic [4:0]             wr_class,
  input  logic [READERS*8-1:0]   rd_byte,
  output logic [READERS*5-1:0]   rd_class
);

  // ROWS
  // Each row loads the write data on its own gated clock, so a row needs no
  // hold multiplexer. The map is a table and is never reset.
  logic [4:0] row [256];

  for (genvar index = 0; index < 256; index++) begin : g_row
    logic row_clk;
    logic [4:0] value;

    hvn_clock_gate u_gate (
      .clk(clk),
      .enable(wr_valid && wr_byte == index[7:0]),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= wr_class;
    end

    assign row[index] = value;
  end

  // READ PORTS
  for (genvar reader = 0; reader < READERS; reader++) begin : g_read
    assign rd_class[reader*5 +: 5] = row[rd_byte[reader*8 +: 8]];
  end

endmodule
