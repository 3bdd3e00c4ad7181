// Stream context of one lane, with the E1 stage and the context macro.
module hvn_context
  import hvn_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // E0 head of the ingress buffer
  input  logic                            head_valid,
  input  logic [BYTE_W-1:0]               head_data,
  input  logic [SID_W-1:0]                head_sid,
  input  logic                            head_last,
  output logic                            head_move,

  // E1 byte for the normalizer
  output logic                            e1_valid,
  output logic [BYTE_W-1:0]               e1_data,
  output logic [SID_W-1:0]                e1_sid,
  output logic                            e1_last,
  output logic [ESCAPE_W-1:0]             e1_escape,

  // live state of the stream of the latest byte
  input  logic [ESCAPE_W-1:0]             live_escape,
  input  logic                            e2_valid,
  input  logic [ENGINES-1:0][STATE_W-1:0] engine_state,

  // state source of the E1 byte for each engine
  output logic                            src_feedback,
  output logic                            src_state,
  output logic                            src_other,
  output logic                            other_from_state,
  output logic [ENGINES-1:0][STATE_W-1:0] other_state,

  output logic                            holding_next
);

  // A suspended stream is saved by the first byte of another stream behind
  // it. The save carries the stream's escape state from E2 and its engine
  // states from E4, and goes into the write buffer as that byte enters E4.

  // STREAM TRACKING (E0)

  logic [STREAMS-1:0] mid_value;
  logic [SID_W-1:0]   previous_sid;
  logic               previous_open;
  logic               head_mid;
  logic               head_same;
  logic               head_continue;
  logic               head_resume;
  logic               head_save;

  assign head_mid = mid_value[head_sid];
  assign head_same = previous_sid == head_sid;
  assign head_continue = head_mid & head_same;
  assign head_resume = head_mid & ~head_same;
  assign head_save = previous_open & ~head_same;

  // SAVES IN FLIGHT

  logic                e1_save;
  logic [SID_W-1:0]    e1_save_sid;
  logic                e2_save;
  logic [SID_W-1:0]    e2_save_sid;
  logic [ESCAPE_W-1:0] e2_save_escape;
  logic                e3_save;
  logic [SID_W-1:0]    e3_save_sid;
  logic [ESCAPE_W-1:0] e3_save_escape;

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_save <= 1'b0;
      e2_save_sid <= '0;
      e2_save_escape <= '0;
      e3_save <= 1'b0;
      e3_save_sid <= '0;
      e3_save_escape <= '0;
    end else begin
      e2_save <= e1_save;
      e2_save_sid <= e1_save_sid;
      e2_save_escape <= live_escape;
      e3_save <= e2_save;
      e3_save_sid <= e2_save_sid;
      e3_save_escape <= e2_save_escape;
    end
  end

  // WRITE BUFFER

  logic [1:0]                       buffer_valid;
  logic [1:0][SID_W-1:0]            buffer_sid;
  logic [1:0][CONTEXT_W-1:0]        buffer_data;
  logic                             buffer_write;
  logic                             buffer_read;
  logic                             buffer_newer;
  logic                             buffer_older;
  logic                             push;
  logic                             pop;
  logic [CONTEXT_W-1:0]             push_data;
  logic [1:0]                       buffer_valid_next;

  assign buffer_newer = ~buffer_write;
  assign buffer_older = buffer_write;
  assign push = e3_save;
  assign push_data = {e3_save_escape, engine_state[1], engine_state[0]};

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic                 entry_clock;
    logic [SID_W-1:0]     sid_q;
    logic [CONTEXT_W-1:0] data_q;

    hvn_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     ((push & (buffer_write == i)) | rst),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (rst) begin
        sid_q <= '0;
        data_q <= '0;
      end else begin
        sid_q <= e3_save_sid;
        data_q <= push_data;
      end
    end

    assign buffer_sid[i] = sid_q;
    assign buffer_data[i] = data_q;

    assign buffer_valid_next[i] = (push & (buffer_write == i)) | (buffer_valid[i] & ~(pop & (buffer_read == i)));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= '0;
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
      buffer_write <= buffer_write ^ push;
      buffer_read <= buffer_read ^ pop;
    end
  end

  // BYPASS

  logic hit_e1;
  logic hit_e2;
  logic hit_e3;
  logic hit_newer;
  logic hit_older;
  logic hit_any;
  logic reserved;
  logic stall;
  logic read;

  // The save nearest the head is the newest one of its stream.
  assign hit_e1 = e1_save & (e1_save_sid == head_sid);
  assign hit_e2 = e2_save & (e2_save_sid == head_sid);
  assign hit_e3 = e3_save & (e3_save_sid == head_sid);
  assign hit_newer = buffer_valid[buffer_newer] & (buffer_sid[buffer_newer] == head_sid);
  assign hit_older = buffer_valid[buffer_older] & (buffer_sid[buffer_older] == head_sid);
  assign hit_any = hit_e1 | hit_e2 | hit_e3 | hit_newer | hit_older;

  // Every resume reads the macro unless the cycle is reserved for a write, and
  // a hit then overrides the word read. The macro pins so wait only for the
  // mid-value lookup, not for the bypass compares. In a reserved cycle a
  // resume that misses every save waits at the head.
  assign read = head_valid & head_resume & ~reserved;
  assign pop = ~read & (|buffer_valid);
  assign stall = reserved & head_valid & head_resume & ~hit_any;
  assign head_move = head_valid & ~stall;

  // A write slot is reserved when a full buffer takes a save in the next
  // cycle, or when four writes are owed. The second rule spaces the waits, so
  // that with one-byte runs ready falls for single cycles, never three in a
  // row. Runs of two bytes or more never owe four.
  // The rule is worked out for each value of pop and of a save taken at the
  // head, both of which wait for the mid-value lookup, so that they only pick
  // a finished result.
  logic [1:0][1:0] valid_after;               // by pop
  logic [1:0][2:0] buffered_after;
  logic [1:0][1:0] reserve_after;             // by pop, then by a save at the head
  logic            head_saves;

  for (genvar popped = 0; popped < 2; popped++) begin : g_after
    for (genvar i = 0; i < 2; i++) begin : g_entry
      assign valid_after[popped][i] = (push & (buffer_write == i)) | (buffer_valid[i] & ~((popped == 1) & (buffer_read == i)));
    end

    assign buffered_after[popped] = 3'(valid_after[popped][0]) + 3'(valid_after[popped][1]);

    for (genvar saved = 0; saved < 2; saved++) begin : g_saved
      assign reserve_after[popped][saved] = ((buffered_after[popped] == 3'd2) & e2_save)
                                          | ((buffered_after[popped] + 3'(saved) + 3'(e1_save) + 3'(e2_save)) >= 3'd4);
    end
  end

  assign head_saves = head_move & head_save;

  always_ff @(posedge clk) begin
    if (rst)
      reserved <= 1'b0;
    else
      reserved <= reserve_after[pop][head_saves];
  end

  logic [ESCAPE_W-1:0]             bypass_escape;
  logic [ENGINES-1:0][STATE_W-1:0] bypass_state;
  logic [ESCAPE_W-1:0]             buffer_escape;
  logic [ENGINES-1:0][STATE_W-1:0] buffer_state;
  logic [CONTEXT_W-1:0]            buffer_hit_data;

  assign buffer_hit_data = hit_newer ? buffer_data[buffer_newer] : buffer_data[buffer_older];
  assign {buffer_escape, buffer_state} = buffer_hit_data;

  always_comb begin
    if (hit_e1)
      bypass_escape = live_escape;
    else if (hit_e2)
      bypass_escape = e2_save_escape;
    else if (hit_e3)
      bypass_escape = e3_save_escape;
    else
      bypass_escape = buffer_escape;
  end

  assign bypass_state = hit_e3 ? engine_state : buffer_state;

  // CONTEXT MACRO

  logic [SID_W-1:0]     ram_addr;
  logic [CONTEXT_W-1:0] ram_rdata;

  assign ram_addr = read ? head_sid : buffer_sid[buffer_read];

  logic ram_clock;

  hvn_clock_gate u_ram_gate (
    .clk        (clk),
    .enable     (read | pop),
    .test_enable(scan_en),
    .gated_clk  (ram_clock)
  );

  hvn_context_ram u_ram (
    .clk  (ram_clock),
    .ce   (read | pop),
    .we   (pop),
    .addr (ram_addr),
    .wdata(buffer_data[buffer_read]),
    .rdata(ram_rdata)
  );

  // MID-VALUE FLAGS

  logic [STREAMS-1:0] mid_value_next;

  always_comb begin
    mid_value_next = mid_value;
    if (head_move)
      mid_value_next[head_sid] = ~head_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mid_value <= '0;
      previous_sid <= '0;
      previous_open <= 1'b0;
    end else begin
      mid_value <= mid_value_next;
      if (head_move) begin
        previous_sid <= head_sid;
        previous_open <= ~head_last;
      end
    end
  end

  // E1 REGISTERS

  logic                            from_live;      // continues the stream of the byte before
  logic                            from_pipeline;  // save was in E1, its states reach the state register by E2
  logic                            from_engine;    // save was in E2, its states are in the state register now
  logic                            from_bypass;    // save was in E3 or the write buffer
  logic                            from_ram;       // save was in the context macro
  logic [ESCAPE_W-1:0]             bypass_escape_q;
  logic [ENGINES-1:0][STATE_W-1:0] bypass_state_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
      e1_data <= '0;
      e1_sid <= '0;
      e1_last <= 1'b0;
      e1_save <= 1'b0;
      e1_save_sid <= '0;
      from_live <= 1'b0;
      from_pipeline <= 1'b0;
      from_engine <= 1'b0;
      from_bypass <= 1'b0;
      from_ram <= 1'b0;
      bypass_escape_q <= '0;
      bypass_state_q <= '0;
    end else begin
      e1_valid <= head_move;
      e1_data <= head_data;
      e1_sid <= head_sid;
      e1_last <= head_last;
      e1_save <= head_move & head_save;
      e1_save_sid <= previous_sid;
      from_live <= head_move & head_continue;
      from_pipeline <= head_move & head_resume & hit_e1;
      from_engine <= head_move & head_resume & ~hit_e1 & hit_e2;
      from_bypass <= head_move & head_resume & ~hit_e1 & ~hit_e2 & (hit_e3 | hit_newer | hit_older);
      from_ram <= read & ~hit_any;
      bypass_escape_q <= bypass_escape;
      bypass_state_q <= bypass_state;
    end
  end

  // E1 SOURCES

  logic [ESCAPE_W-1:0]             ram_escape;
  logic [ENGINES-1:0][STATE_W-1:0] ram_state;

  assign {ram_escape, ram_state} = ram_rdata;

  // The macro output is unknown in cycles after no read, so from_ram gates it.
  assign e1_escape = ({ESCAPE_W{from_live}} & live_escape)
                   | ({ESCAPE_W{from_pipeline | from_engine | from_bypass}} & bypass_escape_q)
                   | ({ESCAPE_W{from_ram}} & ram_escape);

  assign src_feedback = from_live & e2_valid;
  assign src_state = (from_live & ~e2_valid) | from_pipeline;
  assign src_other = from_engine | from_bypass | from_ram;
  assign other_from_state = from_engine;

  for (genvar e = 0; e < ENGINES; e++) begin : g_other
    assign other_state[e] = from_ram ? ram_state[e] : bypass_state_q[e];
  end

  // mid_value only changes on head_move, which counts here anyway, so the
  // current flags stand in for the next ones and keep the lookup off this path.
  assign holding_next = head_move | (|mid_value) | (|buffer_valid_next);

  // CHECKS
`ifndef SYNTHESIS
  int reset_run = 0;                       // edges with rst high in a row, held at the limit

  always_ff @(posedge clk) reset_run <= (reset_run == CHECK_RESET_RUN) ? reset_run : (rst === 1'b1) ? reset_run + 1 : 0;

  logic [4:0] e1_sources;

  assign e1_sources = {from_live, from_pipeline, from_engine, from_bypass, from_ram};

  buffer_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_run < CHECK_RESET_RUN)
    !(push && (&buffer_valid) && !pop));

  e1_single_source: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_run < CHECK_RESET_RUN)
    (e1_sources & (e1_sources - 5'd1)) == 5'd0);
`endif

endmodule
