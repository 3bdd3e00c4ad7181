// Sizes, table types and shared constants of the header-value normalizer.
package hvn_pkg;

  // LANES
  parameter int LANES = 4;                 // 2 to 4 accepted; lanes LANES/2 and up are switched
  localparam int SWITCHED_FIRST = LANES / 2;
  localparam int ENGINES = 2;              // engines per lane

  // WIDTHS
  localparam int BYTE_W = 8;
  localparam int SID_W = 6;
  localparam int STREAMS = 64;
  localparam int CLASS_W = 5;
  localparam int CLASSES = 32;
  localparam int STATE_W = 8;
  localparam int STATES = 256;
  localparam int RECORD_W = 32;
  localparam int ESCAPE_W = 5;             // 0 none, 1 percent seen, 16 to 31 percent and one digit
  localparam int CONTEXT_W = 2 * STATE_W + ESCAPE_W;
  localparam int FLAGS_W = 3;              // control, bad escape, double escape
  localparam int ROW_W = 16 * STATE_W;     // one bank row, bit-interleaved
  localparam int ACCEPT_WORDS = STATES / 32;

  // QUEUES
  localparam int NRM_DEPTH = 16;           // normalized bytes per lane
  localparam int VRD_DEPTH = 16;           // verdicts per lane, covers the ten-cycle credit loop

  // CONFIGURATION PACKET TYPES
  localparam logic [3:0] CFG_CLASS = 4'd1;
  localparam logic [3:0] CFG_BANK = 4'd2;
  localparam logic [3:0] CFG_ACCEPT = 4'd3;
  localparam logic [3:0] CFG_RECORD = 4'd4;
  localparam logic [3:0] CFG_CONTROL = 4'd5;   // lane control: header and one control byte

  // FLAG BITS
  localparam int FLAG_CONTROL = 0;
  localparam int FLAG_BAD_ESCAPE = 1;
  localparam int FLAG_DOUBLE_ESCAPE = 2;

  // RESET
  localparam int RESET_MIN_CYCLES = 8;     // minimum low time of rst_n and pc_sw_rst_n

  // Assertions wait for rst to be high on this many edges in a row, fewer than
  // RESET_MIN_CYCLES. From a random start the four registers between a reset
  // pin and a leaf can show a shorter run of ones and then a zero before the
  // pin's reset arrives.
  localparam int CHECK_RESET_RUN = 5;

  // TOP LEVEL
  localparam int SWITCHED_LANES = LANES - SWITCHED_FIRST;   // lanes in the partition
  localparam int SCAN_CHAINS = 16;
  localparam int SWITCHED_CHAINS = 3;                      // on the top's scan ports 13 to 15

endpackage
