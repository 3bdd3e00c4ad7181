module fakeram7_64x21 (
  output reg  [20:0] rd_out,
  input  wire [5:0] addr_in,
  input  wire        we_in,
  input  wire [20:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [20:0] memory [0:63];

  // A write replaces the word, and a read in the same cycle returns the old one.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {21{1'bx}};
    end
  end

endmodule
