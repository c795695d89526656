// Constants and reference functions for the Bittern-EAP testbench
package eap_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // sizes
  localparam int PARTITIONS = 8;
  localparam int LOOKUP_PORTS = 4;
  localparam int COUNTER_PORTS = 2;
  localparam int ENGINES = LOOKUP_PORTS + COUNTER_PORTS;
  localparam int SCAN_CHAINS = 144;
  localparam int HISTORY = 1024;

  // Number of selectable byte offsets per key byte in the built design
  localparam int OFFSETS = 48;

  // timing from the interface, in core cycles after ctx_in
  localparam int REQUEST_LATENCY = 7;
  localparam int LAST_ON_TIME = 102;
  localparam int DELAYED_OFFSET = 110;
  localparam int OUTPUT_OFFSET = 112;
  localparam int RETURN_TO_PARTITION = 4;
  // The partition takes mbist_mode through two registers, so the return judgement,
  // the merge read and BIST in cycle c act on the pin's value of cycle c-2
  localparam int MODE_SAMPLING = 2;
  localparam int AGE_MIN = 8;
  localparam int AGE_MAX = 106;
  localparam int LINK_IDLE = 16;
  localparam int UNCHECKED_CYCLES = 110;
  localparam int CREDITS = 8;
  // a credit pulse on the pin in cycle x can be used for a grant in x+2, and a grant
  // in cycle g puts the request on the pin in g+2
  localparam int CREDIT_TO_GRANT = 2;
  localparam int GRANT_TO_PORT = 2;
  // a counter/meter request waiting longer is dropped, never sent
  localparam int STALE_LIMIT = 20;
  // longest engine delay the interface tolerates
  localparam int ENGINE_DELAY_MAX = 1000;
  localparam int BIST_CYCLES = 1538;

  // register access: reg_ack rises at one of these rising reg_clk edges, counted after reg_req rises
  localparam int ACCESS_EDGE_FIRST = 4;
  localparam int ACCESS_EDGE_LAST = 5;

  // result fields: lookup 0 to 2 and counter/meter 0 to 5 select one, larger values none
  localparam int LOOKUP_FIELDS = 3;
  localparam int COUNTER_FIELDS = 6;
  localparam logic [31:0] LOOKUP_FIELD_MASK = 32'h0000_0300;
  localparam logic [31:0] COUNTER_FIELD_MASK = 32'h0000_0700;

  // partition registers
  localparam logic [11:0] LOOKUP_CTRL = 12'h000;
  localparam logic [11:0] COUNTER_CTRL = 12'h001;
  localparam logic [11:0] KEY_OFFSET0 = 12'h002;
  localparam logic [11:0] INDEX_OFFSET = 12'h006;
  localparam logic [11:0] MBIST_CTRL = 12'h008;
  localparam logic [11:0] LATE_RETURNS = 12'h010;
  localparam logic [11:0] STRAY_RETURNS = 12'h011;
  localparam logic [11:0] ALIGN_ERRORS = 12'h012;
  localparam logic [11:0] LOOKUP_LATE = 12'h013;
  localparam logic [11:0] COUNTER_LATE = 12'h014;

  // top registers
  localparam logic [15:0] MAX_WAIT = 16'h8000;
  localparam logic [15:0] LOOKUP_AGE_DROPS = 16'h8010;
  localparam logic [15:0] LOOKUP_FULL_DROPS = 16'h8014;
  localparam logic [15:0] COUNTER_STALE = 16'h8018;
  localparam logic [15:0] COUNTER_STALE_DROPS = 16'h801A;
  localparam logic [15:0] COUNTER_FULL_DROPS = 16'h801C;

  // defined bits of the configuration registers, by word address 0 to 6
  localparam logic [31:0] LOOKUP_CTRL_MASK = 32'h0000_0307;
  localparam logic [31:0] COUNTER_CTRL_MASK = 32'h0000_0703;
  localparam logic [31:0] OFFSET_MASK = 32'h3F3F_3F3F;
  localparam logic [31:0] MBIST_READ_MASK = 32'h0000_0777;

  typedef logic [383:0] context_t;

  function automatic logic [31:0] config_mask(int word);
    if (word == 0) begin
      return LOOKUP_CTRL_MASK;
    end
    if (word == 1) begin
      return COUNTER_CTRL_MASK;
    end
    return OFFSET_MASK;
  endfunction

  function automatic logic [15:0] partition_address(int partition, logic [11:0] word);
    return {partition[3:0], word};
  endfunction

  // Key extraction: bytes 0 to 15 are the key, 16 to 19 the index
  function automatic logic [159:0] extract_key(context_t data, logic [31:0] offset_words [5]);
    logic [159:0] key;
    int start;
    int offset;
    for (int b = 0; b < 20; b++) begin
      start = (b * (48 - OFFSETS)) / 19;
      offset = int'(offset_words[b / 4][8 * (b % 4) +: 6]);
      if (offset >= OFFSETS) begin
        key[8 * b +: 8] = 8'h00;
      end else begin
        key[8 * b +: 8] = data[8 * (start + offset) +: 8];
      end
    end
    return key;
  endfunction

  // Engine results, a fixed function of key or index and port
  function automatic logic [127:0] lookup_result(logic [127:0] key, int port);
    logic [127:0] mixed;
    mixed = {key[60:0], key[127:61]} ^ {4{32'h9E37_79B9 ^ port}};
    return mixed ^ {key[127:96] + 32'h0001_0203 * port, 96'h0};
  endfunction

  function automatic logic [63:0] counter_result(logic [31:0] index, int port);
    return {index ^ 32'hC2B2_AE35 ^ port, ~index + 32'h0102_0304 * port};
  endfunction

  // Merge: the counter/meter field is written last, so it wins on overlap
  function automatic context_t merge(context_t data, bit lookup_written, logic [127:0] lookup_data,
                                     int lookup_field, bit counter_written, logic [63:0] counter_data,
                                     int counter_field);
    context_t merged;
    merged = data;
    if (lookup_written && lookup_field < LOOKUP_FIELDS) begin
      merged[128 * lookup_field +: 128] = lookup_data;
    end
    if (counter_written && counter_field < COUNTER_FIELDS) begin
      merged[64 * counter_field +: 64] = counter_data;
    end
    return merged;
  endfunction

endpackage
