// Parser of configuration packets on lane 0 and sequencer of table writes.
module hvn_cfg_decoder
  import hvn_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // LANE 0 CONFIGURATION BYTES
  input  logic               cfg_valid,
  input  logic [7:0]         cfg_data,
  input  logic               cfg_last,

  // LANE 0 PORT, FOR THE PAUSE AT A PACKET'S LAST BYTE
  input  logic               port_valid,
  input  logic               port_ready,
  input  logic               port_cfg,
  input  logic               port_last,

  // LANE STATE
  input  logic [LANES-1:0]   drained,
  input  logic               isolated,
  input  logic               switched_block,

  // TABLE WRITES
  output logic [LANES-1:0]   pause,
  output logic [LANES-1:0]   wr_valid,
  output logic [1:0]         wr_kind,
  output logic               wr_engine,
  output logic               wr_bank,
  output logic [7:0]         wr_addr,
  output logic [ROW_W-1:0]   wr_data,
  output logic               map_valid,
  output logic [7:0]         map_byte,
  output logic [CLASS_W-1:0] map_class,

  output logic               done,
  output logic               drop,
  output logic               switched_pending
);

  localparam int COUNT_W = 5;
  localparam int DATA_BYTES = ROW_W / 8;

  function automatic logic [COUNT_W-1:0] packet_length(input logic [3:0] kind);
    case (kind)
      CFG_CLASS: packet_length = COUNT_W'(3);
      CFG_BANK: packet_length = COUNT_W'(2 + DATA_BYTES);
      CFG_ACCEPT: packet_length = COUNT_W'(6);
      CFG_RECORD: packet_length = COUNT_W'(6);
      default: packet_length = '0;
    endcase
  endfunction

  logic [COUNT_W-1:0] count;                   // bytes of the open packet so far
  logic [7:0]         header;
  logic               bad;
  logic [7:0]         address;
  logic [7:0]         data_byte [DATA_BYTES];

  // BYTE CHECKS
  logic [7:0]         header_now;
  logic [3:0]         kind_now;
  logic [COUNT_W-1:0] length_now;
  logic               byte_bad;
  logic               bad_now;
  logic               table_now;

  assign header_now = (count == '0) ? cfg_data : header;
  assign kind_now = header_now[3:0];
  assign length_now = packet_length(kind_now);
  assign table_now = kind_now == CFG_BANK || kind_now == CFG_ACCEPT || kind_now == CFG_RECORD;

  always_comb begin
    byte_bad = 1'b0;
    if (count >= length_now) begin
      byte_bad = 1'b1;
    end
    if (count == COUNT_W'(0)) begin
      if (kind_now == CFG_CLASS && header_now[7:4] != 4'd0) begin
        byte_bad = 1'b1;
      end
      if ((kind_now == CFG_ACCEPT || kind_now == CFG_RECORD) && header_now[7]) begin
        byte_bad = 1'b1;
      end
      if (table_now && 32'(header_now[5:4]) >= LANES) begin
        byte_bad = 1'b1;
      end
    end
    if (count == COUNT_W'(1) && kind_now == CFG_ACCEPT && cfg_data[7:3] != 5'd0) begin
      byte_bad = 1'b1;
    end
    if (count == COUNT_W'(2) && kind_now == CFG_CLASS && cfg_data[7:5] != 3'd0) begin
      byte_bad = 1'b1;
    end
  end

  assign bad_now = bad | byte_bad;

  // PACKET END
  logic ending;
  logic complete_now;
  logic apply_class;
  logic apply_table;

  assign ending = cfg_valid & cfg_last;
  assign complete_now = ~bad_now & (count + 1'b1 == length_now);
  assign apply_class = ending & complete_now & (kind_now == CFG_CLASS);
  assign apply_table = ending & complete_now & table_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      bad <= 1'b0;
    end else if (cfg_valid) begin
      if (cfg_last) begin
        count <= '0;
        bad <= 1'b0;
      end else begin
        count <= (count == '1) ? count : count + 1'b1;
        bad <= bad_now;
      end
    end
  end

  // FIELDS
  logic [7:0] field_in;

  assign field_in = rst ? 8'd0 : cfg_data;

  logic header_clk;
  logic address_clk;

  hvn_clock_gate u_header_gate (
    .clk(clk),
    .enable(rst | (cfg_valid & count == COUNT_W'(0))),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= field_in;
  end

  hvn_clock_gate u_address_gate (
    .clk(clk),
    .enable(rst | (cfg_valid & count == COUNT_W'(1))),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= field_in;
  end

  for (genvar index = 0; index < DATA_BYTES; index++) begin : g_data
    logic data_clk;
    logic [7:0] value;

    hvn_clock_gate u_gate (
      .clk(clk),
      .enable(rst | (cfg_valid & count == COUNT_W'(index + 2))),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      value <= field_in;
    end

    assign data_byte[index] = value;
    assign wr_data[index*8 +: 8] = value;
  end

  // PAUSE
  // The pause must reach the target lane's ready register at the edge that
  // takes the packet's last byte, before that byte shows on cfg_valid. So a
  // packet that needs one more byte to be a valid table write is armed, and
  // the port handshake of that byte raises the pause directly.
  logic [COUNT_W-1:0] count_after;
  logic               armed;
  logic               ending_now;
  logic [1:0]         header_lane;
  logic               hold;                    // a table write waits
  logic               complete;                // its last byte has been parsed
  logic [1:0]         target;

  assign count_after = ending ? '0 : count + COUNT_W'(cfg_valid);
  assign header_lane = header[5:4];
  assign armed = (count != '0) & ~bad_now & table_now & (count_after + 1'b1 == packet_length(header[3:0]));
  assign ending_now = armed & port_valid & port_ready & port_cfg & port_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pause
    if (lane == 0) begin : g_first
      assign pause[lane] = hold | (wr_valid != '0) | ending_now;
    end else begin : g_other
      assign pause[lane] = (hold & target == 2'(lane)) | wr_valid[lane] | (ending_now & header_lane == 2'(lane));
    end
  end

  // WRITE DECISION
  // A switched target that is isolated or held in reset never reports
  // drained, so the drop is decided in the first such cycle.
  logic target_switched;
  logic target_off;
  logic write_now;
  logic drop_now;

  assign target_switched = 32'(target) >= SWITCHED_FIRST;
  assign target_off = target_switched & (isolated | switched_block);
  assign drop_now = hold & complete & target_off;
  assign write_now = hold & complete & ~target_off & drained[target];

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
      complete <= 1'b0;
      target <= '0;
    end else begin
      if (ending_now) begin
        hold <= 1'b1;
        target <= header_lane;
      end else if (drop_now || write_now) begin
        hold <= 1'b0;
      end
      if (apply_table) begin
        complete <= 1'b1;
      end else if (drop_now || write_now) begin
        complete <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= '0;
      map_valid <= 1'b0;
      done <= 1'b0;
      drop <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        wr_valid[lane] <= write_now & (target == 2'(lane));
      end
      map_valid <= apply_class;
      done <= apply_class | write_now;
      drop <= (ending & ~complete_now) | drop_now;
    end
  end

  // WRITE FIELDS
  always_comb begin
    case (header[3:0])
      CFG_ACCEPT: wr_kind = 2'd1;
      CFG_RECORD: wr_kind = 2'd2;
      default: wr_kind = 2'd0;
    endcase
  end

  assign wr_engine = header[6];
  assign wr_bank = header[7];
  assign wr_addr = address;
  assign map_byte = address;
  assign map_class = data_byte[0][CLASS_W-1:0];

  assign switched_pending = (hold & target_switched) | (ending_now & 32'(header_lane) >= SWITCHED_FIRST);

  // CHECKS
  write_follows_pause: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(hold && ending) || (complete_now && table_now));

endmodule
