// Decoder port of one lane with its two-entry ingress buffer.
module hvn_ingress
  import hvn_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              in_valid,
  input  logic [BYTE_W-1:0] in_data,
  input  logic [SID_W-1:0]  in_sid,
  input  logic              in_last,
  input  logic              in_cfg,
  output logic              in_ready,

  input  logic              credit_ok,
  input  logic              pause,
  output logic              take,
  output logic              take_last,

  output logic              cfg_valid,
  output logic [BYTE_W-1:0] cfg_data,
  output logic              cfg_last,

  // E0 head, moved on by the context stage
  output logic              head_valid,
  output logic [BYTE_W-1:0] head_data,
  output logic [SID_W-1:0]  head_sid,
  output logic              head_last,
  input  logic              head_move,

  output logic              holding_next
);

  localparam int ENTRY_W = BYTE_W + SID_W + 1;

  logic               transfer;
  logic               arrive;
  logic [ENTRY_W-1:0] incoming;

  assign transfer = in_valid & in_ready;
  assign arrive = transfer & ~in_cfg;
  assign incoming = {in_last, in_sid, in_data};

  // BUFFER

  logic               spare_valid;
  logic [ENTRY_W-1:0] spare_q;
  logic [ENTRY_W-1:0] head_q;
  logic               head_free;
  logic               head_valid_next;
  logic               spare_valid_next;
  logic               head_load;
  logic               spare_load;

  // The head takes a new entry when it is empty or moves on. A full spare
  // means ready was 0 in this cycle, so nothing arrives beside it.
  assign head_free = ~head_valid | head_move;
  assign head_valid_next = head_free ? spare_valid | arrive : 1'b1;
  assign spare_valid_next = ~head_free & (spare_valid | arrive);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // Both entries load through a hold multiplexer rather than a clock gate,
  // because in_valid arrives too late for a gate's enable setup.
  assign head_load = head_free & (spare_valid | in_valid);
  assign spare_load = ~head_free & ~spare_valid & in_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
    end else if (head_load) begin
      head_q <= spare_valid ? spare_q : incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_q <= '0;
    end else if (spare_load) begin
      spare_q <= incoming;
    end
  end

  assign {head_last, head_sid, head_data} = head_q;
  assign holding_next = head_valid_next | spare_valid_next;

  // READY AND CREDIT RETURN

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
      take <= 1'b0;
      take_last <= 1'b0;
    end else begin
      in_ready <= credit_ok & ~pause & ~spare_valid_next;
      take <= arrive;
      take_last <= arrive & in_last;
    end
  end

  // CONFIGURATION BYTES

  if (LANE == 0) begin : g_cfg
    always_ff @(posedge clk) begin
      if (rst) begin
        cfg_valid <= 1'b0;
        cfg_data <= '0;
        cfg_last <= 1'b0;
      end else begin
        cfg_valid <= transfer & in_cfg;
        cfg_data <= (transfer & in_cfg) ? in_data : '0;
        cfg_last <= transfer & in_cfg & in_last;
      end
    end
  end else begin : g_no_cfg
    assign cfg_valid = 1'b0;
    assign cfg_data = '0;
    assign cfg_last = 1'b0;
  end

endmodule
