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
  localparam int STORED_W = $clog2(STORE + 1);
  localparam int SLICE = 32;                   // data bits read through one copy of the read pointer
  localparam int COPIES = (WIDTH + SLICE - 1) / SLICE;
  localparam logic [STORE-1:0] FIRST = STORE'(1);

  logic [WIDTH-1:0]    entry [STORE];
  logic [STORE-1:0]    write_pointer;          // one-hot
  logic [STORE-1:0]    read_pointer [COPIES];  // one-hot, one copy for each data slice
  logic [COPIES-1:0]   occupied;               // an entry is stored behind the head, one copy for each slice
  logic [STORED_W-1:0] stored;

  // CONTROL
  // Every update is worked out for both values of head_free, so that pop,
  // which arrives late from the port, only selects between finished values.
  // A flush resets the pointers and the count, so only the head terms see it.
  logic head_free;
  logic bypass_free;
  logic from_store_free;
  logic store_write_held;
  logic store_write_free;
  logic [STORED_W-1:0] stored_held;
  logic [STORED_W-1:0] stored_free;

  assign head_free = ~head_valid | pop;

  assign from_store_free = occupied[0] & ~flush;
  assign bypass_free = ~occupied[0] & push & ~flush;
  assign store_write_held = push;
  assign store_write_free = push & occupied[0];

  assign stored_held = stored + STORED_W'(store_write_held);
  assign stored_free = stored + STORED_W'(store_write_free) - STORED_W'(from_store_free);

  // POINTERS AND COUNT
  logic [STORE-1:0] write_pointer_moved;
  logic [STORE-1:0] write_pointer_held;
  logic [STORE-1:0] write_pointer_free;

  assign write_pointer_moved = {write_pointer[STORE-2:0], write_pointer[STORE-1]};
  assign write_pointer_held = store_write_held ? write_pointer_moved : write_pointer;
  assign write_pointer_free = store_write_free ? write_pointer_moved : write_pointer;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= FIRST;
      stored <= '0;
    end else begin
      write_pointer <= head_free ? write_pointer_free : write_pointer_held;
      stored <= head_free ? stored_free : stored_held;
    end
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_read
    logic [STORE-1:0] pointer;
    logic some;

    always_ff @(posedge clk) begin
      if (rst || flush) begin
        pointer <= FIRST;
        some <= 1'b0;
      end else begin
        if (head_free && some) begin
          pointer <= {pointer[STORE-2:0], pointer[STORE-1]};
        end
        some <= head_free ? stored_free != '0 : stored_held != '0;
      end
    end

    assign read_pointer[copy] = pointer;
    assign occupied[copy] = some;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_free ? from_store_free | bypass_free : 1'b1;
    end
  end

  assign count = COUNT_W'(stored) + COUNT_W'(head_valid);

  // STORAGE
  // A push always writes the entry under the write pointer. When the pushed
  // word goes straight to the head the pointer stays, so that copy is unused.
  // Reset opens every gate and loads zeros, so the data mask is shared by all
  // entries.
  logic [WIDTH-1:0] write_data;

  assign write_data = rst ? '0 : push_data;

  for (genvar index = 0; index < STORE; index++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    hvn_clock_gate u_gate (
      .clk(clk),
      .enable(rst | (push & write_pointer[index])),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[index] = value;
  end

  // HEAD
  // The next head is the oldest stored entry, else the pushed word, both
  // ready before pop. An AND-OR mux reads the entry under the one-hot pointer.
  logic head_clk;
  logic [WIDTH-1:0] head_next;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_head
    localparam int LOW = copy * SLICE;
    localparam int BITS = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;
    logic [BITS-1:0] oldest;

    always_comb begin
      oldest = '0;
      for (int index = 0; index < STORE; index++) begin
        oldest = oldest | (entry[index][LOW +: BITS] & {BITS{read_pointer[copy][index]}});
      end
    end

    assign head_next[LOW +: BITS] = occupied[copy] ? oldest : push_data[LOW +: BITS];
  end

  hvn_clock_gate u_head_gate (
    .clk(clk),
    .enable(rst | (head_free & (from_store_free | bypass_free))),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= rst ? '0 : head_next;
  end

  // CHECKS
`ifndef SYNTHESIS
  int reset_run = 0;                       // edges with rst high in a row, held at the limit

  always_ff @(posedge clk) reset_run <= (reset_run == hvn_pkg::CHECK_RESET_RUN) ? reset_run : (rst === 1'b1) ? reset_run + 1 : 0;

  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_run < hvn_pkg::CHECK_RESET_RUN)
    !(push && !flush && stored == STORED_W'(STORE) && !(head_free && occupied[0])));
`endif

endmodule
