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
  // The high half of the byte picks one of 16 groups of 16 rows and the low
  // half a row in every group, both decoded to one-hot selects of an AND-OR
  // tree, so that no select bit steers a deep multiplexer.
  for (genvar reader = 0; reader < READERS; reader++) begin : g_read
    logic [7:0]       index;
    logic [15:0]      group;
    logic [15:0]      line;
    logic [15:0][4:0] in_group;
    logic [4:0]       value;

    assign index = rd_byte[reader*8 +: 8];

    for (genvar select = 0; select < 16; select++) begin : g_select
      assign group[select] = index[7:4] == 4'(select);
      assign line[select] = index[3:0] == 4'(select);
    end

    always_comb begin
      for (int g = 0; g < 16; g++) begin
        in_group[g] = '0;
        for (int l = 0; l < 16; l++) begin
          in_group[g] = in_group[g] | (row[16*g + l] & {5{line[l]}});
        end
      end
    end

    always_comb begin
      value = '0;
      for (int g = 0; g < 16; g++) begin
        value = value | (in_group[g] & {5{group[g]}});
      end
    end

    assign rd_class[reader*5 +: 5] = value;
  end

endmodule
