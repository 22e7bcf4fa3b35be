package pss_pkg;

  // correlator width: partial correlations per cycle, 2 to 4
  localparam int CORR_WIDTH = 4;

  // slot length in cycles, one timing offset per slot
  localparam int SLOT_CYCLES = 24 / CORR_WIDTH;

  // lanes and sizes
  localparam int LANES = 8;
  localparam int LANES_PER_CARRIER = 4;
  localparam int SEGMENTS = 8;
  localparam int SEGMENT_LEN = 16;
  localparam int ROOTS = 3;
  localparam int PARTIALS = SEGMENTS * ROOTS;
  localparam int HYPOTHESES = 16;
  localparam int BANK_DEPTH = 128;
  localparam int BANK_ADDR_W = 7;
  localparam int BANK_WORD_W = 64;

  // sample and partial widths
  localparam int SAMPLE_W = 6;
  localparam int PARTIAL_W = 12;
  localparam int STORED_W = 10;
  localparam int MAG_W = 16;
  localparam int SUM_W = 18;
  localparam int RESULT_W = 128;
  localparam int RESULT_BEATS = 6;

  // spine
  localparam int LIST_DEPTH = 16;
  localparam int OFFSET_W = 16;
  localparam int CAND_W = 64;

  // register ring
  localparam int RING_W = 32;
  localparam int RING_ADDR_W = 9;
  localparam int RING_DATA_W = 16;
  localparam int RING_NODES = 9;

  // scan
  localparam int LANE_CHAINS = 8;
  localparam int TOP_CHAINS = 8;

endpackage
