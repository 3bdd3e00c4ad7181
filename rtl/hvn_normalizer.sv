// Percent-decoding, case folding and syntax flags of one lane.
module hvn_normalizer
  import hvn_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // 1: a plain tab is no control byte; 0: it is one, as a decoded %09 is
  input  logic                tab_plain,

  // E1 byte and its stream's escape state
  input  logic                in_valid,
  input  logic [BYTE_W-1:0]   in_data,
  input  logic [SID_W-1:0]    in_sid,
  input  logic                in_last,
  input  logic [ESCAPE_W-1:0] in_escape,

  // escape state after the latest byte out of E2
  output logic [ESCAPE_W-1:0] live_escape,

  // E2 registers
  output logic                nrm_valid,
  output logic [BYTE_W-1:0]   nrm_data,
  output logic [BYTE_W-1:0]   map_byte,         // copy of nrm_data for the class map alone
  output logic [SID_W-1:0]    nrm_sid,
  output logic                nrm_last,
  output logic                nrm_none,
  output logic [FLAGS_W-1:0]  value_flags
);

  localparam logic [BYTE_W-1:0] PERCENT = 8'h25;
  localparam logic [BYTE_W-1:0] TAB = 8'h09;
  localparam logic [ESCAPE_W-1:0] ESCAPE_NONE = 5'd0;
  localparam logic [ESCAPE_W-1:0] ESCAPE_PERCENT = 5'd1;

  // HEX DIGIT

  logic       is_decimal;
  logic       is_upper_hex;
  logic       is_lower_hex;
  logic       is_hex;
  logic [3:0] digit;

  assign is_decimal = in_data >= 8'h30 && in_data <= 8'h39;
  assign is_upper_hex = in_data >= 8'h41 && in_data <= 8'h46;
  assign is_lower_hex = in_data >= 8'h61 && in_data <= 8'h66;
  assign is_hex = is_decimal | is_upper_hex | is_lower_hex;
  assign digit = is_decimal ? in_data[3:0] : in_data[3:0] + 4'd9;

  // ESCAPE

  logic              percent_seen;
  logic              digit_seen;
  logic              escape_broken;
  logic              escape_done;
  logic [BYTE_W-1:0] decoded;
  logic              fresh;
  logic              fresh_percent;
  logic              value_open_escape;

  assign percent_seen = in_escape == ESCAPE_PERCENT;
  assign digit_seen = in_escape[ESCAPE_W-1];
  assign escape_broken = (percent_seen | digit_seen) & ~is_hex;
  assign escape_done = digit_seen & is_hex;
  assign decoded = escape_done ? {in_escape[3:0], digit} : in_data;

  // the byte that broke an escape is processed again as a new byte
  assign fresh = ~(percent_seen | digit_seen) | escape_broken;
  assign fresh_percent = fresh & (in_data == PERCENT);

  logic [ESCAPE_W-1:0] escape_next;

  always_comb begin
    if (percent_seen & is_hex)
      escape_next = {1'b1, digit};
    else if (fresh_percent)
      escape_next = ESCAPE_PERCENT;
    else
      escape_next = ESCAPE_NONE;
  end

  assign value_open_escape = in_last & (escape_next != ESCAPE_NONE);

  // OUTPUT BYTE

  logic              out_valid;
  logic [BYTE_W-1:0] folded;
  logic [BYTE_W-1:0] out_data;
  logic              control;
  logic              plain_tab;

  assign folded = (decoded >= 8'h41 && decoded <= 8'h5a) ? decoded | 8'h20 : decoded;
  // A tab between visible characters is legal in a field value, so unless the
  // lane's control register says otherwise only a decoded %09 counts as a
  // control byte. A tab is no hex digit, so a plain one is always processed
  // afresh and needs no escape state here.
  assign plain_tab = in_data == TAB;
  assign control = (escape_done | fresh & ~fresh_percent) & (decoded < 8'h20 || decoded == 8'h7f) & ~(plain_tab & tab_plain);
  assign out_valid = escape_done | (fresh & ~fresh_percent) | value_open_escape;
  assign out_data = value_open_escape ? PERCENT : folded;

  // FLAGS
  // The table is written one edge after E2, from registers, so that the late
  // flags of the E1 byte reach only those registers and value_flags. A byte of
  // the same stream in E1 meanwhile takes the waiting update by bypass.

  logic [FLAGS_W-1:0] stream_flags [STREAMS];
  logic [FLAGS_W-1:0] raised;
  logic [FLAGS_W-1:0] stored_flags;
  logic [FLAGS_W-1:0] flags_next;
  logic               update_valid;
  logic [SID_W-1:0]   update_sid;
  logic               update_last;
  logic [FLAGS_W-1:0] update_raised;
  logic               update_hit;

  assign raised[FLAG_CONTROL] = control;
  assign raised[FLAG_BAD_ESCAPE] = escape_broken | value_open_escape;
  assign raised[FLAG_DOUBLE_ESCAPE] = escape_done & (decoded == PERCENT);

  assign update_hit = update_valid && update_sid == in_sid;

  always_comb begin
    if (update_hit && update_last)
      stored_flags = '0;
    else if (update_hit)
      stored_flags = stream_flags[in_sid] | update_raised;
    else
      stored_flags = stream_flags[in_sid];
  end

  assign flags_next = stored_flags | raised;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      update_sid <= '0;
      update_last <= 1'b0;
      update_raised <= '0;
    end else begin
      update_valid <= in_valid;
      update_sid <= in_sid;
      update_last <= in_last;
      update_raised <= raised;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (rst)
        stream_flags[s] <= '0;
      else if (update_valid && update_sid == SID_W'(s))
        stream_flags[s] <= update_last ? '0 : stream_flags[s] | update_raised;
    end
  end

  // E2 REGISTERS

  always_ff @(posedge clk) begin
    if (rst) begin
      nrm_valid <= 1'b0;
      nrm_data <= '0;
      nrm_sid <= '0;
      nrm_last <= 1'b0;
      nrm_none <= 1'b0;
      value_flags <= '0;
    end else begin
      nrm_valid <= in_valid & out_valid;
      nrm_data <= (in_valid & out_valid) ? out_data : '0;
      nrm_sid <= (in_valid & out_valid) ? in_sid : '0;
      nrm_last <= in_valid & in_last;
      nrm_none <= in_valid & ~out_valid;
      value_flags <= (in_valid & in_last) ? flags_next : '0;
    end
  end

  // The class map reads its own copy of the byte, which is placed at the
  // pins nearest the map, away from the loads of nrm_data.
  always_ff @(posedge clk) begin
    if (rst)
      map_byte <= '0;
    else
      map_byte <= (in_valid & out_valid) ? out_data : '0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      live_escape <= ESCAPE_NONE;
    else if (in_valid)
      live_escape <= value_open_escape ? ESCAPE_NONE : escape_next;
  end

endmodule
