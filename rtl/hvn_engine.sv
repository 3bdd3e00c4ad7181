// Pattern automaton of one lane, stepping one normalized byte per cycle.
module hvn_engine
  import hvn_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // state source of the byte entering E2
  input  logic                src_feedback,
  input  logic                src_state,
  input  logic                src_other,
  input  logic                other_from_state,
  input  logic [STATE_W-1:0]  other_state,

  // byte entering E3
  input  logic                byte_valid,
  input  logic                byte_step,
  input  logic [CLASS_W-1:0]  byte_class,

  // last byte of a value in E4
  input  logic                value_end,

  // table write, one cycle after the lane registered it
  input  logic [1:0]          write_bank,
  input  logic                write_accept,
  input  logic                write_record,
  input  logic [STATE_W-1:0]  write_address,
  input  logic [ROW_W-1:0]    write_data,

  output logic [STATE_W-1:0]  state,
  output logic                accept,
  output logic [RECORD_W-1:0] record
);

  localparam int CANDIDATES = CLASSES / 2;

  logic [STATE_W-1:0] state_q;
  logic [STATE_W-1:0] address;
  logic [STATE_W-1:0] next_state;

  // STATE SOURCE (E2)

  logic               select_feedback;
  logic               select_state;
  logic               select_other;
  logic [STATE_W-1:0] other_q;
  logic               other_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_feedback <= 1'b0;
      select_state <= 1'b0;
      select_other <= 1'b0;
    end else begin
      select_feedback <= src_feedback;
      select_state <= src_state;
      select_other <= src_other;
    end
  end

  hvn_clock_gate u_other_gate (
    .clk        (clk),
    .enable     (src_other | rst),
    .test_enable(scan_en),
    .gated_clk  (other_clock)
  );

  always_ff @(posedge other_clock) begin
    if (rst)
      other_q <= '0;
    else if (other_from_state)
      other_q <= state_q;
    else
      other_q <= other_state;
  end

  // Every select comes from a register, so the address is one AND-OR level
  // behind the class mux. A bank write takes its address from other_q, which
  // the lane loads with the write address one cycle before the write.
  assign address = ({STATE_W{select_feedback}} & next_state)
                 | ({STATE_W{select_state}} & state_q)
                 | ({STATE_W{select_other}} & other_q);

  // CLASS SELECT (E3)

  logic                  step_valid;
  logic [CANDIDATES-1:0] class_select;
  logic                  select_bank0;
  logic                  select_bank1;
  logic                  select_hold;
  logic [STATE_W-1:0]    current_q;
  logic                  select_clock;

  always_ff @(posedge clk) begin
    if (rst)
      step_valid <= 1'b0;
    else
      step_valid <= byte_valid;
  end

  hvn_clock_gate u_select_gate (
    .clk        (clk),
    .enable     (byte_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (select_clock)
  );

  // A byte without normalized output holds its state through current_q.
  always_ff @(posedge select_clock) begin
    if (rst) begin
      class_select <= '0;
      select_bank0 <= 1'b0;
      select_bank1 <= 1'b0;
      select_hold <= 1'b0;
      current_q <= '0;
    end else begin
      class_select <= byte_step ? CANDIDATES'(1) << byte_class[CLASS_W-2:0] : '0;
      select_bank0 <= byte_step & ~byte_class[CLASS_W-1];
      select_bank1 <= byte_step & byte_class[CLASS_W-1];
      select_hold <= ~byte_step;
      current_q <= address;
    end
  end

  // BANKS

  logic [ROW_W-1:0] row0;
  logic [ROW_W-1:0] row1;
  logic [ROW_W-1:0] row_write;

  // rows are stored with bit b of the entry for class c at 16b + c
  always_comb begin
    for (int b = 0; b < STATE_W; b++) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        row_write[CANDIDATES*b + c] = write_data[STATE_W*c + b];
      end
    end
  end

  // Both banks share one gate, so that the next-state loop keeps a single
  // clock leaf for them. The class that picks a bank arrives too late to
  // enable a gate of its own.
  logic bank_clock;

  hvn_clock_gate u_bank_gate (
    .clk        (clk),
    .enable     (byte_step | write_bank[0] | write_bank[1]),
    .test_enable(scan_en),
    .gated_clk  (bank_clock)
  );

  hvn_bank u_bank0 (
    .clk  (bank_clock),
    .ce   (byte_step | write_bank[0]),
    .we   (write_bank[0]),
    .addr (address),
    .wdata(row_write),
    .rdata(row0)
  );

  hvn_bank u_bank1 (
    .clk  (bank_clock),
    .ce   (byte_step | write_bank[1]),
    .we   (write_bank[1]),
    .addr (address),
    .wdata(row_write),
    .rdata(row1)
  );

  // NEXT STATE (E4)

  logic [STATE_W-1:0] candidate0;
  logic [STATE_W-1:0] candidate1;
  logic               state_clock;

  always_comb begin
    for (int b = 0; b < STATE_W; b++) begin
      candidate0[b] = |(row0[CANDIDATES*b +: CANDIDATES] & class_select);
      candidate1[b] = |(row1[CANDIDATES*b +: CANDIDATES] & class_select);
    end
  end

  // The bank outputs are unknown after a cycle without a read, so only a
  // select that was set by a read lets them through.
  assign next_state = ({STATE_W{select_bank0}} & candidate0)
                    | ({STATE_W{select_bank1}} & candidate1)
                    | ({STATE_W{select_hold}} & current_q);

  hvn_clock_gate u_state_gate (
    .clk        (clk),
    .enable     (step_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (rst)
      state_q <= '0;
    else
      state_q <= next_state;
  end

  assign state = state_q;

  // ACCEPT FLAGS

  logic [STATES-1:0] accept_flags;

  // Tables are never reset, so these gates open on writes alone.
  for (genvar w = 0; w < ACCEPT_WORDS; w++) begin : g_accept
    logic        word_clock;
    logic [31:0] word_q;

    hvn_clock_gate u_word_gate (
      .clk        (clk),
      .enable     (write_accept & (write_address[$clog2(ACCEPT_WORDS)-1:0] == w)),
      .test_enable(scan_en),
      .gated_clk  (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_q <= write_data[31:0];
    end

    assign accept_flags[32*w +: 32] = word_q;
  end

  assign accept = accept_flags[state_q];

  // RULE RECORDS (E5)

  logic record_clock;

  hvn_clock_gate u_record_gate (
    .clk        (clk),
    .enable     (value_end | write_record),
    .test_enable(scan_en),
    .gated_clk  (record_clock)
  );

  hvn_record u_record (
    .clk  (record_clock),
    .ce   (value_end | write_record),
    .we   (write_record),
    .addr (write_record ? write_address : state_q),
    .wdata(write_data[RECORD_W-1:0]),
    .rdata(record)
  );

endmodule
