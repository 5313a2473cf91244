package rcp_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  typedef byte unsigned bytes_t[$];

  // chunk types of RFC 9260, section 3.2
  localparam byte unsigned TYPE_DATA = 8'd0;
  localparam byte unsigned TYPE_INIT = 8'd1;
  localparam byte unsigned TYPE_SACK = 8'd3;
  localparam byte unsigned TYPE_HEARTBEAT = 8'd4;
  localparam byte unsigned TYPE_HEARTBEAT_ACK = 8'd5;
  localparam byte unsigned TYPE_ABORT = 8'd6;
  localparam byte unsigned TYPE_COOKIE_ECHO = 8'd10;
  localparam byte unsigned TYPE_SHUTDOWN_COMPLETE = 8'd14;

  // limits of the specification
  localparam int MAX_PACKET_BYTES = 1480;
  localparam int WINDOW = 256;
  localparam int ASSOCIATIONS = 512;
  localparam int STREAMS = 4096;
  localparam int COMMIT_LIMIT = 8;
  localparam int SACK_LIMIT = 200;
  localparam int CONTEXT_FILE_LEAST = 8;

  // Commit latency as the descriptors show it: the delay from commit to the descriptor of a
  // lone first pair on this RTL, how long every output has been ready before the first beat,
  // how close a late descriptor may follow a held one and still be counted as held, and how
  // long a fill may take.
  localparam int DESCRIPTOR_DELAY = 11;
  localparam int READY_HISTORY = 64;
  localparam int HOLD_GAP = 2;
  localparam int FILL_ALLOWANCE = 32;

  // bench waits
  localparam int BRIEF_REST = 24;
  localparam int SHORT_DELAYED_ACK = 20000;

  // configuration opcodes
  localparam byte unsigned OP_SET_CONTEXT = 8'h01;
  localparam byte unsigned OP_INVALIDATE = 8'h02;
  localparam byte unsigned OP_READ_COUNTER = 8'h03;
  localparam byte unsigned OP_WRITE_REGISTER = 8'h04;
  localparam byte unsigned OP_READ_REGISTER = 8'h05;
  localparam byte unsigned OP_START_BIST = 8'h06;

  // counters
  localparam int COUNTERS = 16;
  localparam int CNT_RECEIVED = 0;
  localparam int CNT_PASSED = 1;
  localparam int CNT_CRC_FAIL = 2;
  localparam int CNT_TAG_FAIL = 3;
  localparam int CNT_INVALID_ASSOCIATION = 4;
  localparam int CNT_TOO_LONG = 5;
  localparam int CNT_MALFORMED = 6;
  localparam int CNT_CHUNK_NEW = 7;
  localparam int CNT_CHUNK_DUPLICATE = 8;
  localparam int CNT_CHUNK_BEYOND = 9;
  localparam int CNT_CHUNK_REFUSED = 10;
  localparam int CNT_SACK = 11;
  localparam int CNT_CONTROL = 12;
  localparam int CNT_DESCRIPTOR = 13;
  localparam int CNT_FILL = 14;
  localparam int CNT_INVALID_STREAM = 15;

  // registers and their reset values
  localparam int REG_A_RWND = 0;
  localparam int REG_DELAYED_ACK = 1;
  localparam bit [31:0] A_RWND_RESET = 32'd65536;
  localparam bit [31:0] DELAYED_ACK_RESET = 32'd25000000;

  `include "rcp_model_bytes.svh"
  `include "rcp_model_packet.svh"
  `include "rcp_model_peer.svh"
  `include "rcp_model_state.svh"
  `include "rcp_model.svh"

endpackage
