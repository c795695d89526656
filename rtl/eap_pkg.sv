package eap_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // context and requests
  localparam int CONTEXT_BITS = 384;
  localparam int CONTEXT_BYTES = 48;
  localparam int KEY_BITS = 128;
  localparam int INDEX_BITS = 32;
  localparam int LOOKUP_DATA_BITS = 128;
  localparam int COUNTER_DATA_BITS = 64;
  localparam int STATUS_BITS = 4;

  // tags: {partition, generation, slot}
  localparam int SLOT_BITS = 7;
  localparam int GENERATION_BITS = 3;
  localparam int TAG_BITS = SLOT_BITS + GENERATION_BITS;
  localparam int PARTITION_BITS = 3;
  localparam int PORT_TAG_BITS = PARTITION_BITS + TAG_BITS;
  localparam int SLOTS = 1 << SLOT_BITS;

  // key extractor size, accepted range 24 to 48
  localparam int OFFSETS = 48;
  localparam int KEY_BYTES = 20;

  // slot timing, in cycles after the context is on ctx_in
  localparam int MERGE_READ_AGE = 109;
  localparam int RETURN_MIN_AGE = 8;
  localparam int RETURN_MAX_AGE = 106;
  localparam int DELAYED_OFFSET = 110;
  localparam int OUTPUT_OFFSET = 112;

  // top
  localparam int PARTITIONS = 8;
  localparam int LOOKUP_PORTS = 4;
  localparam int COUNTER_PORTS = 2;
  localparam int CREDIT_DEPTH = 8;
  localparam int QUEUE_DEPTH = 4;
  localparam int STALE_DEPTH = 8;
  localparam int STALE_LIMIT = 20;
  localparam int MAX_WAIT_RESET = 3;
  localparam int LINK_IDLE_CYCLES = 16;

  // scan
  localparam int SCAN_SEGMENTS = 20;
  localparam int SCAN_CHAINS = 144;
  localparam int TOP_SCAN_CHAINS = 44;

  // configuration bus
  localparam int CFG_ADDR_BITS = 10;
  localparam int DATA_BITS = 32;

endpackage
