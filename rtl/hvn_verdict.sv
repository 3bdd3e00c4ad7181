// Verdict of each value of one lane, assembled at E5.
module hvn_verdict
  import hvn_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // E2 byte
  input  logic               byte_valid,
  input  logic               byte_last,
  input  logic [SID_W-1:0]   byte_sid,
  input  logic [FLAGS_W-1:0] byte_flags,

  // accept flag of each engine's state in E4
  input  logic [ENGINES-1:0] accept,

  output logic               e3_valid,
  output logic               value_end,     // last byte in E4, reads the records

  // E5 registers
  output logic               vrd_valid,
  output logic [SID_W-1:0]   vrd_sid,
  output logic [ENGINES-1:0] vrd_match,
  output logic [FLAGS_W-1:0] vrd_flags
);

  logic               e3_last;
  logic [SID_W-1:0]   e3_sid;
  logic [FLAGS_W-1:0] e3_flags;
  logic               e4_last;
  logic [SID_W-1:0]   e4_sid;
  logic [FLAGS_W-1:0] e4_flags;

  // E3 AND E4

  always_ff @(posedge clk) begin
    if (rst) begin
      e3_valid <= 1'b0;
      e3_last <= 1'b0;
      e3_sid <= '0;
      e3_flags <= '0;
      e4_last <= 1'b0;
      e4_sid <= '0;
      e4_flags <= '0;
    end else begin
      e3_valid <= byte_valid;
      e3_last <= byte_last;
      e3_sid <= byte_last ? byte_sid : '0;
      e3_flags <= byte_flags;
      e4_last <= e3_last;
      e4_sid <= e3_sid;
      e4_flags <= e3_flags;
    end
  end

  assign value_end = e4_last;

  // E5

  always_ff @(posedge clk) begin
    if (rst) begin
      vrd_valid <= 1'b0;
      vrd_sid <= '0;
      vrd_match <= '0;
      vrd_flags <= '0;
    end else begin
      vrd_valid <= e4_last;
      vrd_sid <= e4_sid;
      vrd_match <= e4_last ? accept : '0;
      vrd_flags <= e4_flags;
    end
  end

endmodule
