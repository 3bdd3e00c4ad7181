// Scan shift through every chain of one level's stitched netlist.
`timescale 1ns / 10ps

module scan_tb;

  localparam int PARTITION_CHAINS = 3;
`ifdef SCAN_TOP
  localparam int CHAINS = 16;
  localparam int FIRST_SWITCHED = CHAINS - PARTITION_CHAINS;
`else
  localparam int CHAINS = PARTITION_CHAINS;
  localparam int FIRST_SWITCHED = CHAINS;
`endif
  localparam int MARGIN = 64;
  localparam int LENGTH_LIMIT = 8192;
  localparam int REPORT_LIMIT = 10;

  logic                clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;
  logic                pc_sw_iso = 1'b0;

`ifdef SCAN_TOP
  wire [PARTITION_CHAINS-1:0] partition_out = dut.u_switched.scan_out;

  // Only clock, test and reset pins are driven; the rest is unknown on purpose,
  // since shifting must not depend on it.
  hvn_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .pc_sw_iso(pc_sw_iso),
    .pc_sw_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  wire [PARTITION_CHAINS-1:0] partition_out = scan_out;

  hvn_switched dut (
    .clk(clk),
    .rst(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // 200 MHz shift clock
  always #2.5 clk = ~clk;

  // EXPECTED CHAINS
  // One word per chain: length, then the inversion seen at the partition's
  // own output, then at the level's port.
  logic [31:0] expected [CHAINS];
  int length [CHAINS];
  int longest = 0;
  bit pattern [CHAINS][LENGTH_LIMIT + MARGIN];

  int failures = 0;
  int compared = 0;

  task automatic fail(string text);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("FAIL at %0t: %s", $time, text);
    end
  endtask

  initial begin
    string file;
    int seed;
    int iso;
    if (!$value$plusargs("expected=%s", file)) begin
      $display("SCAN FAIL: no +expected=FILE");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("iso=%d", iso)) pc_sw_iso = iso[0];
    for (int chain = 0; chain < CHAINS; chain++) expected[chain] = 'x;
    $readmemh(file, expected);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(expected[chain]) || expected[chain][31:2] == 0 || expected[chain][31:2] > LENGTH_LIMIT) begin
        $display("SCAN FAIL: no length for chain %0d in %s", chain, file);
        $finish;
      end
      length[chain] = expected[chain][31:2];
      if (length[chain] > longest) longest = length[chain];
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < longest + MARGIN; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end
  end

  // SHIFT
  // After k rising edges a chain of length L shows bit k - L of its pattern,
  // inverted where its cells invert an odd number of times.
  task automatic check_chain(int chain, int edges);
    bit inverted_port = expected[chain][0];
    bit inverted_partition = expected[chain][1];
    int bit_index = edges - length[chain];
    logic want;
    if (bit_index < 0) return;
    want = pattern[chain][bit_index] ^ inverted_port;
    compared++;
    if (chain >= FIRST_SWITCHED) begin
      if (partition_out[chain - FIRST_SWITCHED] !== (pattern[chain][bit_index] ^ inverted_partition)) begin
        fail($sformatf("chain %0d bit %0d at the partition output: got %b", chain, bit_index,
                       partition_out[chain - FIRST_SWITCHED]));
      end
      // Isolated, the clamp holds the partition's chains at 0.
      if (pc_sw_iso) want = 1'b0;
    end
    if (scan_out[chain] !== want) begin
      fail($sformatf("chain %0d bit %0d: got %b, expected %b", chain, bit_index, scan_out[chain], want));
    end
  endtask

  initial begin
    int edges;
    edges = 0;
    #1;
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    while (edges < longest + MARGIN) begin
      @(posedge clk);
      edges++;
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_chain(chain, edges);
        scan_in[chain] = pattern[chain][edges];
      end
    end
    $display("FIGURE shift_cycles %0d", edges);
    $display("FIGURE longest_chain %0d", longest);
    $display("FIGURE bits_compared %0d", compared);
    $display("FIGURE pc_sw_iso %0d", pc_sw_iso);
    $display("FIGURE failures %0d", failures);
    if (failures == 0 && compared > 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
