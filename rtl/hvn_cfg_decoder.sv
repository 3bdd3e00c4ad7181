// Parser of configuration packets on lane 0 and sequencer of table and lane
// control writes.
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

  logic [COUNT_W-1:0] count_next;
  logic               bad_next;

  always_comb begin
    count_next = count;
    bad_next = bad;
    if (cfg_valid) begin
      if (cfg_last) begin
        count_next = '0;
        bad_next = 1'b0;
      end else begin
        count_next = (count == '1) ? count : count + 1'b1;
        bad_next = bad_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      bad <= 1'b0;
    end else begin
      count <= count_next;
      bad <= bad_next;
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
  // The pause starts in the cycle in which the packet's last byte is in the
  // lane 0 ingress register, so the lanes take at most one byte after it.
  // armed is worked out a cycle ahead from the bytes before the last one, so
  // that only a gate stands between registers and every lane's pause pin.
  logic [5:0]         header_next;
  logic               armed_next;
  logic [LANES-1:0]   armed;                   // one byte short of a table write into this lane
  logic               hold;                    // a table write waits
  logic [1:0]         target;
  logic [1:0]         write_kind;
  logic               write_engine;
  logic               write_bank;
  logic               late_drop;               // a bad packet ended while a write waited

  assign header_next = (cfg_valid && count == '0) ? cfg_data[5:0] : header[5:0];

  assign armed_next = (count_next != '0) & ~bad_next & (count_next + 1'b1 == packet_length(header_next[3:0]))
                    & (header_next[3:0] == CFG_BANK || header_next[3:0] == CFG_ACCEPT || header_next[3:0] == CFG_RECORD);

  // LANE CONTROL PACKETS
  // A lane control packet (type 5) is a header and one control byte, and its
  // header and length alone decide it. The table checks above take type 5
  // for bad, so it has a path of its own: a good header (bits 7:6 zero, a
  // present lane) that is not the packet's last byte arms its lane as the last
  // byte but one of a table write does, and control_armed holds the arming until the next byte.
  // If that byte ends the packet, it is a lane write of kind 3 with the
  // control byte in the address field; any other type 5 packet stays bad to
  // the table checks, which drop it. The control byte is never checked, so a
  // pause armed on the header is never followed by a drop for its content.
  logic control_start;                         // a good type 5 header with more bytes to come
  logic control_armed;                         // a lane control packet is one byte short
  logic control_apply;                         // the lane control packet's second byte ends it

  assign control_start = cfg_valid & ~cfg_last & (count == '0)
                       & (cfg_data[3:0] == CFG_CONTROL) & (cfg_data[7:6] == 2'd0)
                       & (32'(cfg_data[5:4]) < LANES);
  assign control_apply = cfg_last & control_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      control_armed <= 1'b0;
    end else begin
      control_armed <= control_start | (~cfg_valid & control_armed);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        armed[lane] <= 1'b0;
      end else begin
        armed[lane] <= (armed_next | control_start | (~cfg_valid & control_armed))
                     & (header_next[5:4] == 2'(lane));
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pause
    if (lane == 0) begin : g_first
      assign pause[lane] = hold | (wr_valid != '0) | (cfg_last & (armed != '0));
    end else begin : g_other
      assign pause[lane] = (hold & target == 2'(lane)) | wr_valid[lane] | (cfg_last & armed[lane]);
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
  assign drop_now = hold & target_off;
  assign write_now = hold & ~target_off & drained[target];

  // The byte that lane 0 may still take after the last byte of a table write
  // can open the next packet. Its header overwrites the header register, so
  // the write keeps its own copy of the fields. A one-byte packet there is
  // bad, and its drop pulse waits until the write has given its own.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
      target <= '0;
      write_kind <= '0;
      write_engine <= 1'b0;
      write_bank <= 1'b0;
      late_drop <= 1'b0;
    end else begin
      if (control_apply) begin
        hold <= 1'b1;
        target <= header_now[5:4];
        write_engine <= header_now[6];
        write_bank <= header_now[7];
        write_kind <= 2'd3;
      end else if (apply_table) begin
        hold <= 1'b1;
        target <= header_now[5:4];
        write_engine <= header_now[6];
        write_bank <= header_now[7];
        case (kind_now)
          CFG_ACCEPT: write_kind <= 2'd1;
          CFG_RECORD: write_kind <= 2'd2;
          default: write_kind <= 2'd0;
        endcase
      end else if (drop_now || write_now) begin
        hold <= 1'b0;
      end
      if (ending && hold) begin
        late_drop <= 1'b1;
      end else if (!hold) begin
        late_drop <= 1'b0;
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
      drop <= (ending & ~complete_now & ~hold & ~control_apply) | drop_now | (late_drop & ~hold);
    end
  end

  // WRITE FIELDS
  assign wr_kind = write_kind;
  assign wr_engine = write_engine;
  assign wr_bank = write_bank;
  assign wr_addr = address;
  assign map_byte = address;
  assign map_class = data_byte[0][CLASS_W-1:0];

  assign switched_pending = (hold & target_switched) | (cfg_last & (armed[LANES-1:SWITCHED_FIRST] != '0));

  // CHECKS
`ifndef SYNTHESIS
  int reset_run = 0;                       // edges with rst high in a row, held at the limit

  always_ff @(posedge clk) reset_run <= (reset_run == CHECK_RESET_RUN) ? reset_run : (rst === 1'b1) ? reset_run + 1 : 0;

  only_bad_ends_while_held: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_run < CHECK_RESET_RUN)
    !(hold && ending && (complete_now || control_apply)));

  armed_at_table_end: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_run < CHECK_RESET_RUN)
    (apply_table || control_apply) == (cfg_last && armed != '0));
`endif

endmodule
