// Molecule-RPB sizes, field layouts and codes
package rpb_pkg;

  // outstanding reads tracked
  localparam int READS = 48;
  localparam int READ_ID_W = 6;

  // queue pairs and their outstanding-read slots
  localparam int QPS = 256;
  localparam int QP_W = 8;
  localparam int SLOTS = 4;
  localparam int SLOT_W = 2;

  // data buffer: 8 banks of 32 segments, a segment is 8 beats of 64 bytes
  localparam int BANKS = 8;
  localparam int BANK_W = 3;
  localparam int SEGS_PER_BANK = 32;
  localparam int SEG_INDEX_W = 5;
  localparam int SEG_W = 8;
  localparam int SEGS = 256;
  localparam int SEG_COUNT_W = 9;
  localparam int BEATS_PER_SEG = 8;
  localparam int ROW_W = 8;
  localparam int BEAT_W = 512;
  localparam int KEEP_W = 64;

  // one read: up to 16 KB, 32 segments, 256 beats, 64 packets
  localparam int MAX_LENGTH = 16384;
  localparam int LEN_W = 15;
  localparam int CHAIN_SEGS = 32;
  localparam int CHAIN_W = CHAIN_SEGS * SEG_W;
  localparam int BEAT_INDEX_W = 8;
  localparam int MAX_PKTS = 64;
  localparam int PKT_W = 6;
  localparam int PKT_COUNT_W = 7;

  // transport fields
  localparam int TAG_W = 12;
  localparam int PSN_W = 24;
  localparam int PMTU_W = 3;
  localparam int OPCODE_W = 8;

  // descriptor layout on desc_data
  localparam int DESC_TAG_LSB = 0;
  localparam int DESC_QP_LSB = 12;
  localparam int DESC_PSN_LSB = 20;
  localparam int DESC_LEN_LSB = 44;
  localparam int DESC_PMTU_LSB = 59;

  // response sideband layout on rsp_tuser
  localparam int RSP_QP_LSB = 0;
  localparam int RSP_PSN_LSB = 8;
  localparam int RSP_OPCODE_LSB = 32;

  // drain sideband layout on drn_tuser
  localparam int DRN_TAG_LSB = 0;
  localparam int DRN_BEAT_LSB = 12;

  // PMTU codes 0 to 4 are 256 to 4096 bytes, 5 to 7 are reserved
  localparam logic [PMTU_W-1:0] PMTU_CODE_MAX = 3'd4;

  // RC RDMA read response opcodes
  localparam logic [OPCODE_W-1:0] OP_READ_FIRST = 8'h0D;
  localparam logic [OPCODE_W-1:0] OP_READ_MIDDLE = 8'h0E;
  localparam logic [OPCODE_W-1:0] OP_READ_LAST = 8'h0F;
  localparam logic [OPCODE_W-1:0] OP_READ_ONLY = 8'h10;

  // drain
  localparam int DRAIN_ACTIVE = 4;
  localparam int DRAIN_FIFO_DEPTH = 8;

  // a retired read id waits this long before reuse
  localparam int QUARANTINE_CYCLES = 16;

  // counters, in register order
  localparam int EV_DESC_ADMITTED = 0;
  localparam int EV_DESC_DROPPED = 1;
  localparam int EV_PKT_PLACED = 2;
  localparam int EV_PKT_DUPLICATE = 3;
  localparam int EV_PKT_OUT_OF_WINDOW = 4;
  localparam int EV_PKT_MALFORMED = 5;
  localparam int EV_BEAT_LANDED = 6;
  localparam int EV_BEAT_DRAINED = 7;
  localparam int EV_READ_FREED = 8;
  localparam int EV_ACK_ERROR = 9;
  localparam int EV_CREDIT_HELD = 10;
  localparam int EV_SLOT_STALL = 11;
  localparam int EVENTS = 12;

endpackage
