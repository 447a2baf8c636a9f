// Shared parameters

package pag_pkg;

  // exact-table ways of every bank
  localparam int EXACT_WAYS = 1;
  localparam int SET_BITS = (EXACT_WAYS == 1) ? 8 : (EXACT_WAYS == 2) ? 7 : 6;

  // field widths
  localparam int KEY_BITS = 96;
  localparam int LENGTH_BITS = 16;
  localparam int RECORD_BITS = 160;
  localparam int EGRESS_BITS = 176;
  localparam int BYTE_COUNT_BITS = 40;
  localparam int PACKET_COUNT_BITS = 23;
  localparam int SUM_BITS = 40;
  localparam int COUNT_BITS = 24;

  // lookup answers
  localparam logic [1:0] ANSWER_ABSENT = 2'd0;
  localparam logic [1:0] ANSWER_HIT = 2'd1;
  localparam logic [1:0] ANSWER_FULL = 2'd2;

  // table operations
  localparam logic [1:0] TABLE_NONE = 2'd0;
  localparam logic [1:0] TABLE_INSERT = 2'd1;
  localparam logic [1:0] TABLE_DRAIN = 2'd2;

  // egress flag bits
  localparam int FLAG_EPOCH = 0;
  localparam int FLAG_DRAINED = 1;
  localparam int FLAG_MARKER = 2;
  localparam int FLAG_HEAVY = 3;
  localparam int FLAG_INSERT = 4;
  localparam int FLAG_INSERT_DROPPED = 5;
  localparam int FLAG_SET_FULL = 6;
  localparam int FLAG_SATURATED = 7;
  localparam int FLAG_INTERVAL = 8;

  // setting defaults
  localparam logic [39:0] DEFAULT_THRESHOLD = 40'h00_0010_0000;
  localparam logic [31:0] DEFAULT_INTERVAL = 32'h0000_2000;
  localparam logic [127:0] DEFAULT_SEED = 128'h03707344_13198A2E_85A308D3_243F6A88;
  localparam logic [31:0] MIN_INTERVAL = 32'd8192;

endpackage
