package ulc_pkg;

  // lanes kept per PRB
  localparam int KEEP = 2;

  localparam int LANES = 8;

  // carrier limits
  localparam int MAX_PRB = 273;
  localparam int PRB_W = 9;
  localparam int SYMBOL_W = 4;
  localparam int SLOT_W = 5;
  localparam int KEY_W = 5;

  // ring
  localparam int RING_WORDS = 4096;
  localparam int RING_ADDR_W = 12;
  localparam int FREE_W = 13;

  // words on the ports
  localparam int RE_W = 32;
  localparam int TAG_W = 8;
  localparam int ALLOC_W = 64;
  localparam int ALLOC_USED_W = 45;
  localparam int BUF_DATA_W = 22;
  localparam int STATS_DATA_W = 25;
  localparam int LOG_W = 12;
  localparam int WEIGHT_W = 16;

  // output queue
  localparam int EGRESS_DEPTH = 64;

endpackage
