// First-in first-out queue whose head sits in its own register.
module hvn_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16,                    // head register included
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               flush,            // empties the queue behind the head
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  output logic [COUNT_W-1:0] count
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_W = $clog2(STORE);

  logic [WIDTH-1:0]     entry [STORE];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   stored;

  // CONTROL
  logic head_free;
  logic from_store;
  logic bypass;
  logic store_write;

  assign head_free = ~head_valid | pop;
  assign from_store = head_free & (stored != '0) & ~flush;
  assign bypass = head_free & (stored == '0) & push & ~flush;
  assign store_write = push & ~bypass & ~flush;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= (write_pointer == POINTER_W'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_store) begin
        read_pointer <= (read_pointer == POINTER_W'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + COUNT_W'(store_write) - COUNT_W'(from_store);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= from_store | bypass | (head_valid & ~pop);
    end
  end

  assign count = stored + COUNT_W'(head_valid);

  // STORAGE
  // Entries and head load through clock gates. Reset opens every gate and
  // loads zeros, so the data mask is shared by all entries.
  logic [WIDTH-1:0] write_data;

  assign write_data = rst ? '0 : push_data;

  for (genvar index = 0; index < STORE; index++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    hvn_clock_gate u_gate (
      .clk(clk),
      .enable(rst | (store_write & write_pointer == POINTER_W'(index))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[index] = value;
  end

  // HEAD
  logic head_clk;
  logic [WIDTH-1:0] head_next;

  assign head_next = from_store ? entry[read_pointer] : push_data;

  hvn_clock_gate u_head_gate (
    .clk(clk),
    .enable(rst | from_store | bypass),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= rst ? '0 : head_next;
  end

  // CHECKS
  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(store_write && stored == COUNT_W'(STORE) && !from_store));

endmodule
