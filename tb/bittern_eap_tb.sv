// Self-checking top-level testbench: a reference model of every context, six
// engine models on the credit links and a register port driver
module bittern_eap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import eap_tb_pkg::*;

  // engine round-trip policies
  localparam int TRIP_FIXED = 0;
  localparam int TRIP_SLOW = 1;
  localparam int TRIP_TARGET = 2;

  // traffic patterns
  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_SCHEDULED = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_SPARSE = 3;
  localparam int TRAFFIC_BURST = 4;
  localparam int TRAFFIC_DIRECTED = 5;
  localparam int TRAFFIC_LOOKUPS = 6;

  localparam int NEVER = 32'h7FFF_FFFF;
  localparam int CONFIG_IDS = 57;
  localparam int MAX_WAIT_ID = 56;
  localparam int CONFIG_ENTRIES = 64;
  localparam int ERROR_LIMIT = 10;
  // start pin synchronizer and done flops on top of the run's own cycles
  localparam int BIST_SLACK = 8;
  // mbist_start first sampled high to mbist_done, by the interface
  localparam int BIST_PIN_LATENCY = 1544;

  // ports
  logic clk = 1'b0;
  // Both resets assert 100 ps after time zero rather than at it: a reset held
  // low from power-up clears the asynchronous flops by its level in silicon,
  // but a simulation from a random start state only acts on its edge.
  logic rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  // The outputs mean nothing before the resets first assert: from a random
  // start state reg_ack may be high at time zero.
  bit resets_applied = 1'b0;
  initial begin
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    resets_applied = 1'b1;
  end
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_clk [4];
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic mbist_mode = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  logic ctx_in_valid [PARTITIONS];
  context_t ctx_in_data [PARTITIONS];
  logic ctx_delayed_valid [PARTITIONS];
  context_t ctx_delayed_data [PARTITIONS];
  logic ctx_out_valid [PARTITIONS];
  context_t ctx_out_data [PARTITIONS];
  logic [3:0] ctx_out_status [PARTITIONS];

  logic lookup_req_valid [LOOKUP_PORTS];
  logic [12:0] lookup_req_tag [LOOKUP_PORTS];
  logic [127:0] lookup_req_key [LOOKUP_PORTS];
  logic lookup_req_credit [LOOKUP_PORTS];
  logic lookup_rsp_valid [LOOKUP_PORTS];
  logic [12:0] lookup_rsp_tag [LOOKUP_PORTS];
  logic [127:0] lookup_rsp_data [LOOKUP_PORTS];
  logic lookup_rsp_credit [LOOKUP_PORTS];

  logic counter_req_valid [COUNTER_PORTS];
  logic [12:0] counter_req_tag [COUNTER_PORTS];
  logic [31:0] counter_req_index [COUNTER_PORTS];
  logic counter_req_credit [COUNTER_PORTS];
  logic counter_rsp_valid [COUNTER_PORTS];
  logic [12:0] counter_rsp_tag [COUNTER_PORTS];
  logic [63:0] counter_rsp_data [COUNTER_PORTS];
  logic counter_rsp_credit [COUNTER_PORTS];

  bittern_eap dut (
    .ctx0_in_valid(ctx_in_valid[0]),
    .ctx0_in_data(ctx_in_data[0]),
    .ctx0_delayed_valid(ctx_delayed_valid[0]),
    .ctx0_delayed_data(ctx_delayed_data[0]),
    .ctx0_out_valid(ctx_out_valid[0]),
    .ctx0_out_data(ctx_out_data[0]),
    .ctx0_out_status(ctx_out_status[0]),
    .ctx1_in_valid(ctx_in_valid[1]),
    .ctx1_in_data(ctx_in_data[1]),
    .ctx1_delayed_valid(ctx_delayed_valid[1]),
    .ctx1_delayed_data(ctx_delayed_data[1]),
    .ctx1_out_valid(ctx_out_valid[1]),
    .ctx1_out_data(ctx_out_data[1]),
    .ctx1_out_status(ctx_out_status[1]),
    .ctx2_in_valid(ctx_in_valid[2]),
    .ctx2_in_data(ctx_in_data[2]),
    .ctx2_delayed_valid(ctx_delayed_valid[2]),
    .ctx2_delayed_data(ctx_delayed_data[2]),
    .ctx2_out_valid(ctx_out_valid[2]),
    .ctx2_out_data(ctx_out_data[2]),
    .ctx2_out_status(ctx_out_status[2]),
    .ctx3_in_valid(ctx_in_valid[3]),
    .ctx3_in_data(ctx_in_data[3]),
    .ctx3_delayed_valid(ctx_delayed_valid[3]),
    .ctx3_delayed_data(ctx_delayed_data[3]),
    .ctx3_out_valid(ctx_out_valid[3]),
    .ctx3_out_data(ctx_out_data[3]),
    .ctx3_out_status(ctx_out_status[3]),
    .ctx4_in_valid(ctx_in_valid[4]),
    .ctx4_in_data(ctx_in_data[4]),
    .ctx4_delayed_valid(ctx_delayed_valid[4]),
    .ctx4_delayed_data(ctx_delayed_data[4]),
    .ctx4_out_valid(ctx_out_valid[4]),
    .ctx4_out_data(ctx_out_data[4]),
    .ctx4_out_status(ctx_out_status[4]),
    .ctx5_in_valid(ctx_in_valid[5]),
    .ctx5_in_data(ctx_in_data[5]),
    .ctx5_delayed_valid(ctx_delayed_valid[5]),
    .ctx5_delayed_data(ctx_delayed_data[5]),
    .ctx5_out_valid(ctx_out_valid[5]),
    .ctx5_out_data(ctx_out_data[5]),
    .ctx5_out_status(ctx_out_status[5]),
    .ctx6_in_valid(ctx_in_valid[6]),
    .ctx6_in_data(ctx_in_data[6]),
    .ctx6_delayed_valid(ctx_delayed_valid[6]),
    .ctx6_delayed_data(ctx_delayed_data[6]),
    .ctx6_out_valid(ctx_out_valid[6]),
    .ctx6_out_data(ctx_out_data[6]),
    .ctx6_out_status(ctx_out_status[6]),
    .ctx7_in_valid(ctx_in_valid[7]),
    .ctx7_in_data(ctx_in_data[7]),
    .ctx7_delayed_valid(ctx_delayed_valid[7]),
    .ctx7_delayed_data(ctx_delayed_data[7]),
    .ctx7_out_valid(ctx_out_valid[7]),
    .ctx7_out_data(ctx_out_data[7]),
    .ctx7_out_status(ctx_out_status[7]),
    .lookup0_req_valid(lookup_req_valid[0]),
    .lookup0_req_tag(lookup_req_tag[0]),
    .lookup0_req_key(lookup_req_key[0]),
    .lookup0_req_credit(lookup_req_credit[0]),
    .lookup0_rsp_valid(lookup_rsp_valid[0]),
    .lookup0_rsp_tag(lookup_rsp_tag[0]),
    .lookup0_rsp_data(lookup_rsp_data[0]),
    .lookup0_rsp_credit(lookup_rsp_credit[0]),
    .lookup1_req_valid(lookup_req_valid[1]),
    .lookup1_req_tag(lookup_req_tag[1]),
    .lookup1_req_key(lookup_req_key[1]),
    .lookup1_req_credit(lookup_req_credit[1]),
    .lookup1_rsp_valid(lookup_rsp_valid[1]),
    .lookup1_rsp_tag(lookup_rsp_tag[1]),
    .lookup1_rsp_data(lookup_rsp_data[1]),
    .lookup1_rsp_credit(lookup_rsp_credit[1]),
    .lookup2_req_valid(lookup_req_valid[2]),
    .lookup2_req_tag(lookup_req_tag[2]),
    .lookup2_req_key(lookup_req_key[2]),
    .lookup2_req_credit(lookup_req_credit[2]),
    .lookup2_rsp_valid(lookup_rsp_valid[2]),
    .lookup2_rsp_tag(lookup_rsp_tag[2]),
    .lookup2_rsp_data(lookup_rsp_data[2]),
    .lookup2_rsp_credit(lookup_rsp_credit[2]),
    .lookup3_req_valid(lookup_req_valid[3]),
    .lookup3_req_tag(lookup_req_tag[3]),
    .lookup3_req_key(lookup_req_key[3]),
    .lookup3_req_credit(lookup_req_credit[3]),
    .lookup3_rsp_valid(lookup_rsp_valid[3]),
    .lookup3_rsp_tag(lookup_rsp_tag[3]),
    .lookup3_rsp_data(lookup_rsp_data[3]),
    .lookup3_rsp_credit(lookup_rsp_credit[3]),
    .counter0_req_valid(counter_req_valid[0]),
    .counter0_req_tag(counter_req_tag[0]),
    .counter0_req_index(counter_req_index[0]),
    .counter0_req_credit(counter_req_credit[0]),
    .counter0_rsp_valid(counter_rsp_valid[0]),
    .counter0_rsp_tag(counter_rsp_tag[0]),
    .counter0_rsp_data(counter_rsp_data[0]),
    .counter0_rsp_credit(counter_rsp_credit[0]),
    .counter1_req_valid(counter_req_valid[1]),
    .counter1_req_tag(counter_req_tag[1]),
    .counter1_req_index(counter_req_index[1]),
    .counter1_req_credit(counter_req_credit[1]),
    .counter1_rsp_valid(counter_rsp_valid[1]),
    .counter1_rsp_tag(counter_rsp_tag[1]),
    .counter1_rsp_data(counter_rsp_data[1]),
    .counter1_rsp_credit(counter_rsp_credit[1]),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk0(scan_clk[0]),
    .scan_clk1(scan_clk[1]),
    .scan_clk2(scan_clk[2]),
    .scan_clk3(scan_clk[3]),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // Loop bounds held in variables, so that the simulator does not unroll the model's loops
  int partition_count = PARTITIONS;
  int engine_count = ENGINES;
  int lookup_port_count = LOOKUP_PORTS;
  int counter_port_count = COUNTER_PORTS;
  int two = 2;

  // run control
  string test_name = "workload";
  int seed = 1;
  int trace = 0;
  real period_ns = 1.0;
  int errors = 0;
  int max_cycles = 200000;
  bit finished = 1'b0;
  bit clk_run = 1'b1;
  bit reg_clk_run = 1'b1;
  bit scan_run = 1'b0;
  int cycle = 0;

  // reset state seen by the model
  bit core_in_reset = 1'b1;
  int last_assert = -1;
  int last_release = -1000;
  bit reset_assert_request = 1'b0;
  bit reset_release_request = 1'b0;
  int engine_delay [ENGINES];
  bit fabricate_after_reset = 1'b0;

  // traffic
  int traffic = TRAFFIC_IDLE;
  int valid_percent = 100;
  int sparse_period = 40;
  int burst_period = 40;
  // partitions that send a lookup in every cycle in TRAFFIC_LOOKUPS
  logic [PARTITIONS-1:0] lookup_partitions = '1;
  bit garbage_when_invalid = 1'b0;
  bit exact_latency = 1'b0;
  int no_late_from = NEVER;
  int flip_delayed [PARTITIONS][2];
  // directed contexts: kinds asked, by cycle * PARTITIONS + partition
  logic [1:0] directed [int];
  // a valid context on every ctx_delayed in every cycle, none issued
  bit flood_delayed = 1'b0;
  // cycles of bist mode set by the cycle step, from and before
  int bist_window_from = NEVER;
  int bist_window_to = NEVER;

  // engine policy
  int trip_mode = TRIP_FIXED;
  int round_trip = 92;
  int duplicate_percent = 0;
  int stray_per_mille = 0;
  bit allow_collisions = 1'b0;
  int stall_from [ENGINES];
  int stall_to [ENGINES];
  // cycles from a request to its credit pulse, and the cycles of requests not yet credited
  int credit_delay [ENGINES];
  int taken_cycle [ENGINES][16];
  int taken_total [ENGINES];
  // planned returns by plan_key: port cycle and the return crossbar wait
  int plan_due [int];
  int plan_wait [int];
  int planned_sent = 0;
  // after a core reset each engine sends eight returns with credits and a ninth without
  bit overfill_after_reset = 1'b0;

  // context history, by cycle modulo HISTORY
  int h_cycle [PARTITIONS][HISTORY];
  bit h_valid [PARTITIONS][HISTORY];
  context_t h_data [PARTITIONS][HISTORY];
  bit h_ignored [PARTITIONS][HISTORY];
  bit h_lookup_yes [PARTITIONS][HISTORY];
  bit h_lookup_no [PARTITIONS][HISTORY];
  bit h_counter_yes [PARTITIONS][HISTORY];
  bit h_counter_no [PARTITIONS][HISTORY];
  logic [3:0] h_lookup_ports [PARTITIONS][HISTORY];
  logic [1:0] h_counter_ports [PARTITIONS][HISTORY];
  logic [159:0] h_key0 [PARTITIONS][HISTORY];
  logic [159:0] h_key1 [PARTITIONS][HISTORY];
  int h_max_wait [PARTITIONS][HISTORY];
  bit h_lookup_seen [PARTITIONS][HISTORY];
  bit h_counter_seen [PARTITIONS][HISTORY];
  int h_lookup_return [PARTITIONS][HISTORY];
  int h_lookup_return_max [PARTITIONS][HISTORY];
  int h_counter_return [PARTITIONS][HISTORY];
  int h_counter_return_max [PARTITIONS][HISTORY];
  logic [127:0] h_lookup_result [PARTITIONS][HISTORY];
  logic [63:0] h_counter_result [PARTITIONS][HISTORY];
  bit h_lookup_written [PARTITIONS][HISTORY];
  bit h_counter_written [PARTITIONS][HISTORY];
  int h_counter_arrival [PARTITIONS][HISTORY];

  // what the stage returned, by cycle on ctx_delayed
  int d_cycle [PARTITIONS][HISTORY];
  bit d_valid [PARTITIONS][HISTORY];
  context_t d_data [PARTITIONS][HISTORY];

  // slot count offset learned per partition after each reset
  bit count_known [PARTITIONS];
  int count_offset [PARTITIONS];

  // expected counters since reset
  int expect_late_returns [PARTITIONS];
  int expect_stray_returns [PARTITIONS];
  int return_tolerance [PARTITIONS];
  int expect_align [PARTITIONS];
  int seen_lookup_late [PARTITIONS];
  int seen_counter_late [PARTITIONS];
  int issued [ENGINES];
  int accepted [ENGINES];
  int accepted_stale [ENGINES];
  bit drops_unknown;

  // A lookup port held to sending whenever it has a credit and a request within MAX_WAIT:
  // requests and credit pulses on its pins from busy_from, summed through cycle c at c % 16
  int busy_port = -1;
  int busy_from = NEVER;
  int busy_requests [16];
  int busy_pulses [16];
  int busy_idle = 0;

  // workload figures
  int window_from = NEVER;
  int window_to = NEVER;
  int window_results = 0;
  int window_late = 0;

  // engines
  typedef struct {
    int engine;
    int due;
    int partition;
    int tag;
    int origin;
    logic [127:0] data;
    bit fabricated;
    bit planned;
    int planned_wait;
    bit no_credit;
  } return_t;

  typedef struct {
    int engine;
    int partition;
    int tag;
    logic [127:0] payload;
    int arrival;
  } request_t;

  typedef struct {
    int partition;
    int kind;
    int port_cycle;
    int tag;
    bit uncertain;
  } late_check_t;

  bit engine_in_reset [ENGINES];
  int engine_block_credits [ENGINES];
  int engine_uncredited [ENGINES];
  int engine_return_credits [ENGINES];
  // One queue for all engines: an element of an array of queues loses pushes in the simulator
  return_t pending [$];
  int pending_count [ENGINES];
  request_t deferred_requests [$];
  late_check_t deferred_returns [$];
  int return_busy [PARTITIONS][2];
  int last_return [PARTITIONS][2];
  int fabricated_count = 0;

  // macro clock edges the specification allows since the last baseline, per partition and kind
  longint macro_base_reads [PARTITIONS][3];
  longint macro_base_writes [PARTITIONS][3];
  int expect_reads [PARTITIONS][2];
  int expect_writes [PARTITIONS][2];
  int read_tolerance [PARTITIONS][2];
  int write_tolerance [PARTITIONS][2];
  // mbist_mode on the pin, by cycle
  bit mbist_history [HISTORY];

  // configuration history: entries take effect between request and acknowledge
  int cfg_request [CONFIG_IDS][CONFIG_ENTRIES];
  int cfg_ack [CONFIG_IDS][CONFIG_ENTRIES];
  logic [31:0] cfg_value [CONFIG_IDS][CONFIG_ENTRIES];
  int cfg_count [CONFIG_IDS];
  logic [31:0] cfg_base [CONFIG_IDS];

  // register port
  int ack_rise_cycle = 0;
  realtime req_rise_time = -1.0;
  int req_rise_cycle = 0;
  bit req_timed = 1'b0;
  int reg_edges = 0;
  // every rising reg_clk edge, and the count before reg_req last rose
  int reg_clk_rises = 0;
  realtime reg_clk_rise_time = -1.0;
  int req_rise_base = 0;
  bit access_timed_by_test = 1'b0;
  int access_count = 0;
  int access_first_seen = 1000;
  int access_last_seen = 0;
  int access_bad = 0;
  logic [31:0] planned [CONFIG_IDS];

  // ---------------------------------------------------------------- errors

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    end
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL: error limit reached");
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------- clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    // the cycle number moves with the rising edge, before any process wakes on it
    forever begin
      #(period_ns / 2.0);
      if (clk_run && !clk) begin
        cycle = cycle + 1;
      end
      clk = clk_run ? ~clk : 1'b0;
    end
  end

  // Register clock with a phase that never meets a core clock edge
  initial begin
    #3.3;
    forever begin
      #5.0;
      reg_clk = reg_clk_run ? ~reg_clk : 1'b0;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_scan_clock
    initial begin
      scan_clk[g] = 1'b0;
      #(100.0 + 2.5 * g);
      forever begin
        scan_clk[g] = scan_run;
        #5.0;
        scan_clk[g] = 1'b0;
        #5.0;
      end
    end
  end


  // ---------------------------------------------------------------- configuration model

  function automatic int config_id(int partition, int word);
    return partition * 7 + word;
  endfunction

  function automatic logic [31:0] config_reset_value(int id);
    return (id == MAX_WAIT_ID) ? 32'd3 : 32'd0;
  endfunction

  // Values a context in cycle t may see: base, plus one whose write window holds t
  function automatic void config_at(int id, int t, output logic [31:0] value0, output logic [31:0] value1);
    int best_ack;
    value0 = cfg_base[id];
    best_ack = -NEVER;
    for (int n = 0; n < cfg_count[id]; n++) begin
      if (cfg_ack[id][n] < t && cfg_ack[id][n] >= best_ack) begin
        best_ack = cfg_ack[id][n];
        value0 = cfg_value[id][n];
      end
    end
    value1 = value0;
    for (int n = 0; n < cfg_count[id]; n++) begin
      if (cfg_request[id][n] <= t && t <= cfg_ack[id][n]) begin
        value1 = cfg_value[id][n];
      end
    end
  endfunction

  // Entries older than any context still checked fold into the base
  function automatic int config_add(int id, int request, int ack, logic [31:0] value);
    logic [31:0] old0;
    logic [31:0] old1;
    if (cfg_count[id] == CONFIG_ENTRIES) begin
      config_at(id, cycle - 300, old0, old1);
      if (cfg_ack[id][0] >= cycle - 300 || old0 !== old1) begin
        fail($sformatf("configuration history of register %0d overflows", id));
      end
      cfg_base[id] = old0;
      for (int n = 1; n < CONFIG_ENTRIES; n++) begin
        cfg_request[id][n - 1] = cfg_request[id][n];
        cfg_ack[id][n - 1] = cfg_ack[id][n];
        cfg_value[id][n - 1] = cfg_value[id][n];
      end
      cfg_count[id]--;
    end
    cfg_request[id][cfg_count[id]] = request;
    cfg_ack[id][cfg_count[id]] = ack;
    cfg_value[id][cfg_count[id]] = value;
    cfg_count[id]++;
    return cfg_count[id] - 1;
  endfunction

  function automatic int id_of_address(logic [15:0] address);
    if (address == MAX_WAIT) begin
      return MAX_WAIT_ID;
    end
    if (address[15:12] < 8 && address[9:0] < 7) begin
      return config_id(int'(address[15:12]), int'(address[9:0]));
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------- reset effects

  task automatic model_core_reset();
    core_in_reset = 1'b1;
    last_assert = cycle;
    for (int id = 0; id < CONFIG_IDS; id++) begin
      void'(config_add(id, cycle, cycle, config_reset_value(id)));
    end
    for (int p = 0; p < partition_count; p++) begin
      count_known[p] = 1'b0;
      expect_late_returns[p] = 0;
      expect_stray_returns[p] = 0;
      return_tolerance[p] = 0;
      expect_align[p] = 0;
      seen_lookup_late[p] = 0;
      seen_counter_late[p] = 0;
      // writes and merge reads in flight when the reset hits
      for (int kind = 0; kind < 2; kind++) begin
        write_tolerance[p][kind] += 8;
        read_tolerance[p][kind] += 4;
      end
      last_return[p][0] = -100;
      last_return[p][1] = -100;
    end
    for (int e = 0; e < engine_count; e++) begin
      engine_in_reset[e] = 1'b1;
      engine_block_credits[e] = CREDITS;
      engine_uncredited[e] = 0;
      engine_return_credits[e] = CREDITS;
      pending_count[e] = 0;
      issued[e] = 0;
      accepted[e] = 0;
      accepted_stale[e] = 0;
    end
    drops_unknown = mbist_mode;
    deferred_requests.delete();
    deferred_returns.delete();
    pending.delete();
  endtask

  // ---------------------------------------------------------------- traffic

  function automatic context_t random_context();
    context_t data;
    for (int w = 0; w < 12; w++) begin
      data[32 * w +: 32] = $urandom;
    end
    return data;
  endfunction

  task automatic generate_context(int p, int c, output bit valid, output context_t data);
    bit lookup;
    bit counter;
    valid = 1'b0;
    lookup = 1'b0;
    counter = 1'b0;
    case (traffic)
      TRAFFIC_SCHEDULED: begin
        valid = ($urandom % 100) < valid_percent;
        lookup = (c % 2) == (p % 2);
        counter = (c % 4) == (p % 4);
      end
      TRAFFIC_RANDOM: begin
        valid = ($urandom % 100) < valid_percent;
        lookup = ($urandom % 2) == 0;
        counter = ($urandom % 4) == 0;
      end
      TRAFFIC_SPARSE: begin
        valid = (c % sparse_period) == (3 * p);
        lookup = 1'b1;
        counter = 1'b1;
      end
      TRAFFIC_BURST: begin
        valid = p < 4 && (c % burst_period) < 2;
        counter = 1'b1;
      end
      TRAFFIC_DIRECTED: begin
        if (directed.exists(c * PARTITIONS + p)) begin
          valid = 1'b1;
          lookup = directed[c * PARTITIONS + p][0];
          counter = directed[c * PARTITIONS + p][1];
        end
      end
      TRAFFIC_LOOKUPS: begin
        valid = lookup_partitions[p];
        lookup = 1'b1;
      end
      default: begin
      end
    endcase
    if (valid || garbage_when_invalid) begin
      data = random_context();
      data[0] = lookup;
      data[1] = counter;
    end else begin
      data = '0;
    end
  endtask

  // Record what a context may ask for, from the settings around its cycle
  task automatic record_context(int p, int c, bit valid, context_t data);
    int i;
    logic [31:0] lookup0;
    logic [31:0] lookup1;
    logic [31:0] counter0;
    logic [31:0] counter1;
    logic [31:0] wait0;
    logic [31:0] wait1;
    logic [31:0] offsets0 [5];
    logic [31:0] offsets1 [5];
    bit ambiguous;
    i = c % HISTORY;
    h_cycle[p][i] = c;
    h_valid[p][i] = valid;
    h_data[p][i] = data;
    h_ignored[p][i] = core_in_reset || c <= last_release + 1;
    h_lookup_yes[p][i] = 1'b0;
    h_lookup_no[p][i] = 1'b1;
    h_counter_yes[p][i] = 1'b0;
    h_counter_no[p][i] = 1'b1;
    h_lookup_ports[p][i] = '0;
    h_counter_ports[p][i] = '0;
    h_lookup_seen[p][i] = 1'b0;
    h_counter_seen[p][i] = 1'b0;
    h_lookup_return[p][i] = -1;
    h_counter_return[p][i] = -1;
    h_lookup_return_max[p][i] = -1;
    h_counter_return_max[p][i] = -1;
    h_lookup_written[p][i] = 1'b0;
    h_counter_written[p][i] = 1'b0;
    h_counter_arrival[p][i] = -1;
    h_max_wait[p][i] = 0;
    if (!valid || h_ignored[p][i]) begin
      return;
    end
    config_at(config_id(p, 0), c, lookup0, lookup1);
    config_at(config_id(p, 1), c, counter0, counter1);
    config_at(MAX_WAIT_ID, c, wait0, wait1);
    h_max_wait[p][i] = (wait0[3:0] > wait1[3:0]) ? int'(wait0[3:0]) : int'(wait1[3:0]);
    h_lookup_yes[p][i] = data[0] && (lookup0[0] || lookup1[0]);
    h_lookup_no[p][i] = !data[0] || !lookup0[0] || !lookup1[0];
    h_counter_yes[p][i] = data[1] && (counter0[0] || counter1[0]);
    h_counter_no[p][i] = !data[1] || !counter0[0] || !counter1[0];
    if (h_lookup_yes[p][i]) begin
      if (lookup0[0]) h_lookup_ports[p][i][lookup0[2:1]] = 1'b1;
      if (lookup1[0]) h_lookup_ports[p][i][lookup1[2:1]] = 1'b1;
    end
    if (h_counter_yes[p][i]) begin
      if (counter0[0]) h_counter_ports[p][i][counter0[1]] = 1'b1;
      if (counter1[0]) h_counter_ports[p][i][counter1[1]] = 1'b1;
    end
    if (h_lookup_yes[p][i] || h_counter_yes[p][i]) begin
      for (int w = 0; w < 5; w++) begin
        config_at(config_id(p, 2 + w), c, offsets0[w], offsets1[w]);
      end
      h_key0[p][i] = extract_key(data, offsets0);
      h_key1[p][i] = extract_key(data, offsets1);
    end

    // requests the partition must issue, per engine port
    ambiguous = mbist_mode || wait0 != wait1;
    if (h_lookup_yes[p][i]) begin
      if (h_lookup_no[p][i] || $countones(h_lookup_ports[p][i]) != 1) begin
        ambiguous = 1'b1;
      end else begin
        issued[lookup0[2:1]]++;
      end
    end
    if (h_counter_yes[p][i]) begin
      if (h_counter_no[p][i] || $countones(h_counter_ports[p][i]) != 1) begin
        ambiguous = 1'b1;
      end else begin
        issued[LOOKUP_PORTS + counter0[1]]++;
      end
    end
    if (ambiguous) begin
      drops_unknown = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------- requests at the engines

  function automatic int context_of_tag(int p, int tag, int now);
    return now - ((now - count_offset[p] - tag) & (HISTORY - 1));
  endfunction

  function automatic bit request_fits(int e, int p, int t, logic [127:0] payload);
    int i;
    i = t % HISTORY;
    if (t < 0 || h_cycle[p][i] != t || !h_valid[p][i] || h_ignored[p][i] || t < last_release + 2) begin
      return 1'b0;
    end
    if (e < LOOKUP_PORTS) begin
      return h_lookup_yes[p][i] && !h_lookup_seen[p][i] && h_lookup_ports[p][i][e]
             && (payload == h_key0[p][i][127:0] || payload == h_key1[p][i][127:0]);
    end
    return h_counter_yes[p][i] && !h_counter_seen[p][i] && h_counter_ports[p][i][e - LOOKUP_PORTS]
           && (payload[31:0] == h_key0[p][i][159:128] || payload[31:0] == h_key1[p][i][159:128]);
  endfunction

  task automatic check_request(int e, int p, int tag, logic [127:0] payload, int arrival);
    int t;
    int i;
    int wait_bound;
    string kind;
    kind = (e < LOOKUP_PORTS) ? "lookup" : "counter/meter";
    t = context_of_tag(p, tag, arrival);
    i = t % HISTORY;
    if (!request_fits(e, p, t, payload)) begin
      fail($sformatf("%s request on engine %0d, partition %0d tag %03x in cycle %0d matches no context that asked (cycle %0d, key %032x)",
                     kind, e, p, tag, arrival, t, payload));
      return;
    end
    wait_bound = REQUEST_LATENCY + h_max_wait[p][i];
    if (arrival - t < REQUEST_LATENCY) begin
      fail($sformatf("%s request of partition %0d from cycle %0d reached engine %0d after %0d cycles, before %0d",
                     kind, p, t, e, arrival - t, REQUEST_LATENCY));
    end
    if (exact_latency && arrival - t != REQUEST_LATENCY) begin
      fail($sformatf("%s request of partition %0d from cycle %0d reached engine %0d after %0d cycles without contention, not %0d",
                     kind, p, t, e, arrival - t, REQUEST_LATENCY));
    end
    if (e < LOOKUP_PORTS && arrival - t > wait_bound) begin
      fail($sformatf("lookup request of partition %0d from cycle %0d reached engine %0d after %0d cycles, beyond MAX_WAIT (%0d)",
                     p, t, e, arrival - t, wait_bound));
    end
    if (e < LOOKUP_PORTS) begin
      h_lookup_seen[p][i] = 1'b1;
    end else begin
      h_counter_seen[p][i] = 1'b1;
      h_counter_arrival[p][i] = arrival;
      if (trace > 0 && arrival - t > REQUEST_LATENCY) begin
        $display("trace %0d counter/meter request of partition %0d from cycle %0d on engine %0d waited %0d", arrival, p, t, e,
                 arrival - t - REQUEST_LATENCY);
      end
      if (arrival - t > wait_bound) begin
        accepted_stale[e]++;
      end
      if (arrival - t > REQUEST_LATENCY + STALE_LIMIT) begin
        fail($sformatf("counter/meter request of partition %0d from cycle %0d reached engine %0d after %0d cycles, beyond %0d + %0d",
                       p, t, e, arrival - t, REQUEST_LATENCY, STALE_LIMIT));
      end
    end
    accepted[e]++;
  endtask

  // The first request after a reset fixes the partition's slot count
  task automatic learn_count(request_t request);
    int found;
    int match;
    int earliest;
    found = 0;
    match = 0;
    earliest = exact_latency ? request.arrival - REQUEST_LATENCY : request.arrival - 40;
    for (int t = earliest; t <= request.arrival - REQUEST_LATENCY; t++) begin
      if (request_fits(request.engine, request.partition, t, request.payload)) begin
        found++;
        match = t;
      end
    end
    if (found == 0) begin
      fail($sformatf("first request of partition %0d on engine %0d (tag %03x, cycle %0d) matches no context",
                     request.partition, request.engine, request.tag, request.arrival));
      count_known[request.partition] = 1'b1;
      count_offset[request.partition] = 0;
    end else if (found == 1) begin
      count_known[request.partition] = 1'b1;
      count_offset[request.partition] = (match - request.tag) & (HISTORY - 1);
    end
  endtask

  task automatic take_request(int e, int p, int tag, logic [127:0] payload, int arrival);
    request_t request;
    request_t kept [$];
    if (engine_in_reset[e]) begin
      fail($sformatf("request on engine %0d while the engine is in reset", e));
    end
    if (engine_block_credits[e] == 0) begin
      fail($sformatf("request on engine %0d without a request credit", e));
    end else begin
      engine_block_credits[e]--;
    end
    taken_cycle[e][taken_total[e] % 16] = arrival;
    taken_total[e]++;
    engine_uncredited[e]++;
    request = '{engine: e, partition: p, tag: tag, payload: payload, arrival: arrival};
    if (!count_known[p]) begin
      learn_count(request);
      if (!count_known[p]) begin
        deferred_requests.push_back(request);
      end else begin
        check_request(e, p, tag, payload, arrival);
        foreach (deferred_requests[n]) begin
          if (deferred_requests[n].partition == p) begin
            check_request(deferred_requests[n].engine, p, deferred_requests[n].tag,
                          deferred_requests[n].payload, deferred_requests[n].arrival);
          end else begin
            kept.push_back(deferred_requests[n]);
          end
        end
        deferred_requests = kept;
        settle_deferred_returns(p);
      end
    end else begin
      check_request(e, p, tag, payload, arrival);
    end
    schedule_return(e, p, tag, payload, arrival);
  endtask

  // ---------------------------------------------------------------- engine returns

  function automatic int pick_due(int e, int p, int tag, int arrival);
    int t;
    int target;
    // up to the longest engine delay the interface tolerates, some exactly that
    if (trip_mode == TRIP_SLOW && ($urandom % 3) == 0) begin
      if (($urandom % 16) == 0) begin
        return arrival + ENGINE_DELAY_MAX;
      end
      return arrival + 250 + int'($urandom % (ENGINE_DELAY_MAX - 249));
    end
    if (trip_mode == TRIP_TARGET && count_known[p]) begin
      t = context_of_tag(p, tag, arrival);
      target = (((t / sparse_period) + p + (e >= LOOKUP_PORTS ? 1 : 0)) % 2 == 0) ? LAST_ON_TIME : LAST_ON_TIME + 1;
      return t + target;
    end
    return arrival + round_trip;
  endfunction

  function automatic int plan_key(int p, int kind, int t);
    return (t * PARTITIONS + p) * 2 + kind;
  endfunction

  task automatic schedule_return(int e, int p, int tag, logic [127:0] payload, int arrival);
    return_t entry;
    int key;
    entry.due = pick_due(e, p, tag, arrival);
    entry.partition = p;
    entry.tag = tag;
    entry.origin = arrival;
    entry.fabricated = 1'b0;
    entry.planned = 1'b0;
    entry.planned_wait = 0;
    entry.no_credit = 1'b0;
    if (count_known[p]) begin
      key = plan_key(p, (e < LOOKUP_PORTS) ? 0 : 1, context_of_tag(p, tag, arrival));
      if (plan_due.exists(key)) begin
        entry.due = plan_due[key];
        entry.planned = 1'b1;
        entry.planned_wait = plan_wait[key];
      end
    end
    if (e < LOOKUP_PORTS) begin
      entry.data = lookup_result(payload, e);
    end else begin
      entry.data = {64'h0, counter_result(payload[31:0], e - LOOKUP_PORTS)};
    end
    entry.engine = e;
    pending.push_back(entry);
    pending_count[e]++;
    if (duplicate_percent > 0 && ($urandom % 100) < duplicate_percent) begin
      entry.planned = 1'b0;
      entry.due = entry.due + 1 + int'($urandom % 300);
      if (entry.due > arrival + ENGINE_DELAY_MAX) begin
        entry.due = arrival + ENGINE_DELAY_MAX;
      end
      entry.data = ~entry.data;
      if (e >= LOOKUP_PORTS) begin
        entry.data[127:64] = '0;
      end
      pending.push_back(entry);
      pending_count[e]++;
    end
  endtask

  // The partition judges a return in the cycle after it arrives, with the pin's mode of MODE_SAMPLING cycles before
  function automatic bit bist_when_judged(int port_cycle);
    int sampled;
    sampled = port_cycle + RETURN_TO_PARTITION + 1 - MODE_SAMPLING;
    if (bist_window_from != NEVER) begin
      return sampled >= bist_window_from && sampled < bist_window_to;
    end
    return mbist_mode;
  endfunction

  // Mode of the merge read for the context from cycle t
  function automatic bit bist_at_merge(int t);
    return mbist_history[(t + DELAYED_OFFSET - 1 - MODE_SAMPLING) % HISTORY];
  endfunction

  // Late or stray, as the partition counts it on arrival
  task automatic classify_return(int p, int kind, int port_cycle, int tag, bit uncertain);
    int age;
    int t;
    int i;
    bit asked;
    bit unsure;
    if (!count_known[p]) begin
      deferred_returns.push_back('{partition: p, kind: kind, port_cycle: port_cycle, tag: tag, uncertain: uncertain});
      return;
    end
    if (bist_when_judged(port_cycle)) begin
      return;
    end
    if (uncertain) begin
      return_tolerance[p]++;
    end
    age = (port_cycle + RETURN_TO_PARTITION - count_offset[p] - tag) & (HISTORY - 1);
    if (age < AGE_MIN || age > AGE_MAX) begin
      expect_late_returns[p]++;
      return;
    end
    t = port_cycle + RETURN_TO_PARTITION - age;
    i = t % HISTORY;
    asked = 1'b0;
    unsure = 1'b0;
    if (h_cycle[p][i] == t && h_valid[p][i] && !h_ignored[p][i] && t >= last_release + 2) begin
      if (kind == 0) begin
        asked = h_lookup_yes[p][i] && (!h_lookup_no[p][i] || h_lookup_seen[p][i]);
        unsure = h_lookup_yes[p][i] && h_lookup_no[p][i] && !h_lookup_seen[p][i];
      end else begin
        asked = h_counter_yes[p][i] && (!h_counter_no[p][i] || h_counter_seen[p][i]);
        unsure = h_counter_yes[p][i] && h_counter_no[p][i] && !h_counter_seen[p][i];
      end
    end
    if (unsure) begin
      return_tolerance[p]++;
    end
    if (kind == 0) begin
      if (!asked || h_lookup_written[p][i]) begin
        expect_stray_returns[p]++;
      end else begin
        h_lookup_written[p][i] = 1'b1;
        expect_writes[p][0]++;
        if (uncertain || unsure) write_tolerance[p][0]++;
      end
    end else begin
      if (!asked || h_counter_written[p][i]) begin
        expect_stray_returns[p]++;
      end else begin
        h_counter_written[p][i] = 1'b1;
        expect_writes[p][1]++;
        if (uncertain || unsure) write_tolerance[p][1]++;
      end
    end
  endtask

  task automatic settle_deferred_returns(int p);
    late_check_t kept [$];
    foreach (deferred_returns[n]) begin
      if (deferred_returns[n].partition == p) begin
        classify_return(p, deferred_returns[n].kind, deferred_returns[n].port_cycle,
                        deferred_returns[n].tag, deferred_returns[n].uncertain);
      end else begin
        kept.push_back(deferred_returns[n]);
      end
    end
    deferred_returns = kept;
  endtask

  task automatic record_return(int e, return_t entry, int c);
    int kind;
    int p;
    int t;
    int i;
    bit uncertain;
    int effective;
    int latest;
    kind = (e < LOOKUP_PORTS) ? 0 : 1;
    p = entry.partition;
    // a planned return waits exactly its planned cycles in the return crossbar
    uncertain = allow_collisions && return_busy[p][kind] > 1 && !entry.planned;
    effective = entry.planned ? c + entry.planned_wait : c;
    latest = (allow_collisions && !entry.planned) ? c + 3 : effective;
    if (uncertain) begin
      return_tolerance[p]++;
    end
    last_return[p][kind] = c;
    if (!entry.fabricated && count_known[p] && !bist_when_judged(c)) begin
      t = context_of_tag(p, entry.tag, entry.origin);
      i = t % HISTORY;
      if (h_cycle[p][i] == t) begin
        if (kind == 0 && h_lookup_return[p][i] < 0) begin
          h_lookup_return[p][i] = effective;
          h_lookup_return_max[p][i] = latest;
          h_lookup_result[p][i] = entry.data;
        end
        if (kind == 1 && h_counter_return[p][i] < 0) begin
          h_counter_return[p][i] = effective;
          h_counter_return_max[p][i] = latest;
          h_counter_result[p][i] = entry.data[63:0];
        end
      end
    end
    classify_return(p, kind, effective, entry.tag, uncertain);
  endtask

  // A return for a context that did not ask, or one long gone
  task automatic make_stray(int e);
    int p;
    int t;
    int i;
    int kind;
    return_t entry;
    kind = (e < LOOKUP_PORTS) ? 0 : 1;
    p = int'($urandom % PARTITIONS);
    if (!count_known[p]) begin
      return;
    end
    if (($urandom % 2) == 0) begin
      t = cycle + RETURN_TO_PARTITION - 200 - int'($urandom % 300);
    end else begin
      t = cycle + RETURN_TO_PARTITION - 20 - int'($urandom % 80);
      i = t % HISTORY;
      if (h_cycle[p][i] != t || t < last_release + 2) begin
        return;
      end
      if (kind == 0 && !(h_lookup_no[p][i] && !h_lookup_yes[p][i])) begin
        return;
      end
      if (kind == 1 && !(h_counter_no[p][i] && !h_counter_yes[p][i])) begin
        return;
      end
    end
    entry.due = cycle;
    entry.partition = p;
    entry.tag = (t - count_offset[p]) & (HISTORY - 1);
    entry.origin = cycle;
    entry.data = {$urandom, $urandom, $urandom, $urandom};
    if (kind == 1) begin
      entry.data[127:64] = '0;
    end
    entry.fabricated = 1'b1;
    entry.planned = 1'b0;
    entry.no_credit = 1'b0;
    entry.engine = e;
    pending.push_front(entry);
    pending_count[e]++;
  endtask

  task automatic drive_engines(int c);
    int pick;
    int kind;
    return_t entry;
    for (int p = 0; p < partition_count; p++) begin
      return_busy[p][0] = 0;
      return_busy[p][1] = 0;
    end
    for (int e = 0; e < engine_count; e++) begin
      bit credit;
      bit valid;
      logic [12:0] tag;
      logic [127:0] data;
      credit = 1'b0;
      valid = 1'b0;
      tag = '0;
      data = '0;
      kind = (e < LOOKUP_PORTS) ? 0 : 1;
      if (engine_in_reset[e] && !core_in_reset && c >= last_release + engine_delay[e]) begin
        engine_in_reset[e] = 1'b0;
        if (fabricate_after_reset) begin
          entry.due = c;
          entry.partition = e;
          entry.tag = 10'h200 + e;
          entry.origin = c;
          entry.data = {4{32'hDEAD_0000 + e}};
          if (kind == 1) begin
            entry.data[127:64] = '0;
          end
          entry.fabricated = 1'b1;
          entry.planned = 1'b0;
          entry.no_credit = 1'b0;
          entry.engine = e;
          pending.push_front(entry);
          pending_count[e]++;
          fabricated_count++;
        end
        // Eight returns fill the return buffer before it can free an entry, and the
        // ninth, sent at once without a credit, finds it full
        if (overfill_after_reset) begin
          for (int n = 0; n <= CREDITS; n++) begin
            entry.due = c + n;
            entry.partition = e;
            entry.tag = 10'h200 + n;
            entry.origin = c;
            entry.data = {4{32'hF111_0000 + 32'(16 * e + n)}};
            if (kind == 1) begin
              entry.data[127:64] = '0;
            end
            entry.fabricated = 1'b1;
            entry.planned = 1'b0;
            entry.no_credit = n == CREDITS;
            entry.engine = e;
            pending.push_back(entry);
            pending_count[e]++;
          end
        end
      end
      if (trace > 1 && c % 50 == 0) begin
        $display("trace %0d engine %0d reset %0d pending %0d return credits %0d uncredited %0d", c, e, engine_in_reset[e],
                 pending_count[e], engine_return_credits[e], engine_uncredited[e]);
      end
      if (!engine_in_reset[e]) begin
        if (engine_uncredited[e] > 0 && !(c >= stall_from[e] && c < stall_to[e])
            && c >= taken_cycle[e][(taken_total[e] - engine_uncredited[e]) % 16] + credit_delay[e]) begin
          credit = 1'b1;
          engine_uncredited[e]--;
          engine_block_credits[e]++;
        end
        if (stray_per_mille > 0 && ($urandom % 1000) < stray_per_mille) begin
          make_stray(e);
        end
        pick = -1;
        for (int n = 0; n < pending.size(); n++) begin
          if (pending[n].engine == e && pending[n].due <= c && (engine_return_credits[e] > 0 || pending[n].no_credit)
              && (allow_collisions || return_busy[pending[n].partition][kind] == 0)) begin
            if (pick < 0 || pending[n].due < pending[pick].due) begin
              pick = n;
            end
          end
        end
        if (pick >= 0) begin
          entry = pending[pick];
          pending.delete(pick);
          pending_count[e]--;
          valid = 1'b1;
          tag = {entry.partition[2:0], entry.tag[9:0]};
          data = entry.data;
          if (entry.planned) begin
            planned_sent++;
            if (c != entry.due) begin
              fail($sformatf("engine %0d sent the return planned for cycle %0d in cycle %0d", e, entry.due, c));
            end
          end
          // a return sent without a credit into a full buffer is lost
          if (!entry.no_credit) begin
            engine_return_credits[e]--;
            return_busy[entry.partition][kind]++;
            record_return(e, entry, c);
          end
          if (trace > 0) begin
            $display("trace %0d engine %0d return tag %04x%s", c, e, tag, entry.no_credit ? " without a credit" : "");
          end
        end
      end
      if (e < LOOKUP_PORTS) begin
        lookup_req_credit[e] = credit;
        lookup_rsp_valid[e] = valid;
        lookup_rsp_tag[e] = tag;
        lookup_rsp_data[e] = data;
      end else begin
        counter_req_credit[e - LOOKUP_PORTS] = credit;
        counter_rsp_valid[e - LOOKUP_PORTS] = valid;
        counter_rsp_tag[e - LOOKUP_PORTS] = tag;
        counter_rsp_data[e - LOOKUP_PORTS] = data[63:0];
      end
    end
  endtask

  // Requests and return credits from the block, in cycle c
  task automatic watch_engine_ports(int c);
    bit valid;
    bit credit;
    logic [12:0] tag;
    logic [127:0] payload;
    bit idle;
    idle = core_in_reset || c < last_release + LINK_IDLE;
    for (int e = 0; e < engine_count; e++) begin
      if (e < LOOKUP_PORTS) begin
        valid = lookup_req_valid[e];
        tag = lookup_req_tag[e];
        payload = lookup_req_key[e];
        credit = lookup_rsp_credit[e];
      end else begin
        valid = counter_req_valid[e - LOOKUP_PORTS];
        tag = counter_req_tag[e - LOOKUP_PORTS];
        payload = {96'h0, counter_req_index[e - LOOKUP_PORTS]};
        credit = counter_rsp_credit[e - LOOKUP_PORTS];
      end
      if ($isunknown({valid, credit})) begin
        fail($sformatf("engine %0d port outputs unknown", e));
        continue;
      end
      if (!valid && (tag != 0 || payload != 0)) begin
        fail($sformatf("engine %0d request data not zero while valid is low", e));
      end
      if (idle && (valid || credit)) begin
        fail($sformatf("engine %0d port active %0d cycles after reset release (link must stay idle until %0d)",
                       e, c - last_release, LINK_IDLE));
        continue;
      end
      if (credit) begin
        if (engine_in_reset[e]) begin
          fail($sformatf("return credit to engine %0d while the engine is in reset", e));
        end else if (engine_return_credits[e] == CREDITS) begin
          fail($sformatf("return credit to engine %0d beyond the agreed depth", e));
        end else begin
          engine_return_credits[e]++;
        end
      end
      if (trace > 0 && (valid || credit)) begin
        $display("trace %0d engine %0d request %0d tag %04x payload %032x return credit %0d", c, e, valid, tag, payload, credit);
      end
      if (valid) begin
        take_request(e, int'(tag[12:10]), int'(tag[9:0]), payload, c);
      end
    end
  endtask

  // The credits the port's arbiter holds in the cycle whose grant would be on the pin in
  // cycle c, from the pins alone; each waiting request entered its queue
  // REQUEST_LATENCY - GRANT_TO_PORT cycles after its context
  task automatic check_port_busy(int c);
    int e;
    int credits;
    int entry;
    int i;
    bit sent;
    e = busy_port;
    if (e < 0 || c < busy_from) begin
      return;
    end
    sent = lookup_req_valid[e];
    busy_requests[c % 16] = ((c == busy_from) ? 0 : busy_requests[(c - 1) % 16]) + int'(sent);
    busy_pulses[c % 16] = ((c == busy_from) ? 0 : busy_pulses[(c - 1) % 16]) + int'(lookup_req_credit[e]);
    if (sent || c < busy_from + CREDIT_TO_GRANT + GRANT_TO_PORT) begin
      return;
    end
    credits = CREDITS - busy_requests[(c - 1) % 16] + busy_pulses[(c - CREDIT_TO_GRANT - GRANT_TO_PORT) % 16];
    if (credits <= 0) begin
      return;
    end
    for (int p = 0; p < partition_count; p++) begin
      for (int t = c - REQUEST_LATENCY - 15; t <= c - REQUEST_LATENCY; t++) begin
        i = t % HISTORY;
        entry = t + REQUEST_LATENCY - GRANT_TO_PORT;
        if (t < busy_from || h_cycle[p][i] != t || !h_valid[p][i] || h_ignored[p][i]) continue;
        if (!h_lookup_yes[p][i] || h_lookup_no[p][i] || !h_lookup_ports[p][i][e] || h_lookup_seen[p][i]) continue;
        if (c - GRANT_TO_PORT - entry > h_max_wait[p][i]) continue;
        busy_idle++;
        fail($sformatf("lookup port %0d sent nothing with %0d request credits while the lookup of partition %0d from cycle %0d had waited %0d cycles in its queue (MAX_WAIT %0d)",
                       e, credits, p, t, c - GRANT_TO_PORT - entry, h_max_wait[p][i]));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------- merged contexts

  task automatic check_output(int p, int c);
    bit valid;
    context_t data;
    logic [3:0] status;
    int delayed;
    int t;
    int i;
    int j;
    bit stage_valid;
    context_t stage_data;
    logic [31:0] lookup0;
    logic [31:0] lookup1;
    logic [31:0] counter0;
    logic [31:0] counter1;
    bit matched;
    context_t expected;
    logic [3:0] expected_status;
    valid = ctx_out_valid[p];
    data = ctx_out_data[p];
    status = ctx_out_status[p];
    if ($isunknown(valid)) begin
      fail($sformatf("ctx%0d_out_valid unknown", p));
      return;
    end
    if (!valid && (data != 0 || status != 0)) begin
      fail($sformatf("ctx%0d_out data or status not zero while valid is low", p));
    end
    if (valid) begin
      seen_lookup_late[p] += status[0];
      seen_counter_late[p] += status[1];
    end

    // in reset, and the two cycles before the first accepted context returns
    if (core_in_reset || c <= last_release + 3) begin
      if (valid && c > last_assert) begin
        fail($sformatf("ctx%0d_out valid while the partition is in reset or just after (release cycle %0d)", p, last_release));
      end
      return;
    end
    delayed = c - 2;
    j = delayed % HISTORY;
    stage_valid = d_cycle[p][j] == delayed && d_valid[p][j];
    stage_data = d_data[p][j];
    if (valid != stage_valid) begin
      fail($sformatf("ctx%0d_out_valid is %0d, ctx%0d_delayed_valid was %0d two cycles before", p, valid, p, stage_valid));
      return;
    end

    // contexts sent before the reset
    if (delayed <= last_release + UNCHECKED_CYCLES + 1) begin
      if (!stage_valid) begin
        return;
      end
      if (data != stage_data) begin
        fail($sformatf("ctx%0d_out data changed in the unchecked window after reset", p));
      end
      config_at(config_id(p, 0), delayed, lookup0, lookup1);
      config_at(config_id(p, 1), delayed, counter0, counter1);
      if (status[3:2] != 2'b10) begin
        fail($sformatf("ctx%0d_out_status %b in the unchecked window, bits 3:2 must be 10", p, status));
      end
      if (!(status[0] == (stage_data[0] & lookup0[0]) || status[0] == (stage_data[0] & lookup1[0]))) begin
        fail($sformatf("ctx%0d_out_status bit 0 is %0d in the unchecked window (asks %0d, enable %0d)",
                       p, status[0], stage_data[0], lookup0[0]));
      end
      if (!(status[1] == (stage_data[1] & counter0[0]) || status[1] == (stage_data[1] & counter1[0]))) begin
        fail($sformatf("ctx%0d_out_status bit 1 is %0d in the unchecked window (asks %0d, enable %0d)",
                       p, status[1], stage_data[1], counter0[0]));
      end
      return;
    end

    t = delayed - DELAYED_OFFSET;
    i = t % HISTORY;
    if (!(h_cycle[p][i] == t && h_valid[p][i])) begin
      if (stage_valid) begin
        expect_align[p]++;
        if (!valid || data != stage_data || status != 4'b0100) begin
          fail($sformatf("ctx%0d_out: context with no issue 110 cycles before must pass unchanged with status 0100, status %b", p, status));
        end
      end
      return;
    end
    if (!stage_valid) begin
      expect_align[p]++;
      if (valid) begin
        fail($sformatf("ctx%0d_out valid although ctx%0d_delayed_valid was low", p, p));
      end
      // the slot is read for the merge all the same
      if (!bist_at_merge(t)) begin
        expect_reads[p][0] += h_lookup_written[p][i];
        expect_reads[p][1] += h_counter_written[p][i];
      end
      return;
    end

    // every allowed reading of the settings
    config_at(config_id(p, 0), c, lookup0, lookup1);
    config_at(config_id(p, 1), c, counter0, counter1);
    matched = 1'b0;
    for (int lookup_asked = 0; lookup_asked < two; lookup_asked++) begin
      for (int counter_asked = 0; counter_asked < two; counter_asked++) begin
        for (int lookup_written = 0; lookup_written < two; lookup_written++) begin
          for (int counter_written = 0; counter_written < two; counter_written++) begin
            for (int choice = 0; choice < two * two; choice++) begin
              int lookup_field;
              int counter_field;
              if (choice[0] && lookup1 == lookup0) continue;
              if (choice[1] && counter1 == counter0) continue;
              if (!allowed_outcome(p, i, t, 0, lookup_asked, lookup_written)) continue;
              if (!allowed_outcome(p, i, t, 1, counter_asked, counter_written)) continue;
              lookup_field = int'(((choice[0] ? lookup1 : lookup0) & LOOKUP_FIELD_MASK) >> 8);
              counter_field = int'(((choice[1] ? counter1 : counter0) & COUNTER_FIELD_MASK) >> 8);
              expected = merge(stage_data, lookup_written, h_lookup_result[p][i], lookup_field,
                               counter_written, h_counter_result[p][i][63:0], counter_field);
              expected_status = {2'b00, 1'(counter_asked && !counter_written), 1'(lookup_asked && !lookup_written)};
              if (!matched && expected == data && expected_status == status) begin
                matched = 1'b1;
                // a written result is read from its macros for the merge
                expect_reads[p][0] += lookup_written;
                expect_reads[p][1] += counter_written;
                if (c >= window_from && c < window_to) begin
                  window_results += (lookup_asked && !lookup_written) ? 0 : lookup_asked;
                  window_results += (counter_asked && !counter_written) ? 0 : counter_asked;
                  window_late += status[0] + status[1];
                end
              end
            end
          end
        end
      end
    end
    if (!matched) begin
      report_mismatch(p, c, t, i, data, status, stage_data, {lookup1[15:0], lookup0[15:0]}, {counter1[15:0], counter0[15:0]});
    end
    if (t >= no_late_from && (status[0] || status[1])) begin
      fail($sformatf("ctx%0d_out of the context from cycle %0d has late bits %b in a load that must have none", p, t, status[1:0]));
    end
  endtask

  // Whether a kind may be asked and written as given
  function automatic bit allowed_outcome(int p, int i, int t, int kind, int asked, int written);
    bit yes;
    bit no;
    bit seen;
    int returned;
    int returned_max;
    if (kind == 0) begin
      yes = h_lookup_yes[p][i];
      no = h_lookup_no[p][i];
      seen = h_lookup_seen[p][i];
      returned = h_lookup_return[p][i];
      returned_max = h_lookup_return_max[p][i];
    end else begin
      yes = h_counter_yes[p][i];
      no = h_counter_no[p][i];
      seen = h_counter_seen[p][i];
      returned = h_counter_return[p][i];
      returned_max = h_counter_return_max[p][i];
    end
    if (asked == 1 && !yes) return 1'b0;
    if (asked == 0 && (!no || seen)) return 1'b0;
    if (asked == 0) return written == 0;
    if (bist_at_merge(t)) return written == 0;
    if (returned < 0 || returned > t + LAST_ON_TIME) return written == 0;
    if (returned_max <= t + LAST_ON_TIME) return written == 1;
    return 1'b1;
  endfunction

  task automatic report_mismatch(int p, int c, int t, int i, context_t data, logic [3:0] status,
                                 context_t stage_data, logic [31:0] lookup0, logic [31:0] counter0);
    string chunks;
    chunks = "";
    for (int w = 0; w < 6; w++) begin
      if (stage_data[64 * w +: 64] != data[64 * w +: 64]) begin
        chunks = {chunks, $sformatf(" %0d", w)};
      end
    end
    fail({$sformatf("ctx%0d_out of the context from cycle %0d matches no allowed outcome: status %b; ", p, t, status),
          $sformatf("lookup asked %0d/%0d seen %0d returned at +%0d field %0d; ", h_lookup_yes[p][i], !h_lookup_no[p][i],
                    h_lookup_seen[p][i], h_lookup_return[p][i] - t, lookup0[9:8]),
          $sformatf("(or %0d in a write window); ", lookup0[25:24]),
          $sformatf("counter/meter asked %0d/%0d seen %0d returned at +%0d field %0d; ", h_counter_yes[p][i],
                    !h_counter_no[p][i], h_counter_seen[p][i], h_counter_return[p][i] - t, counter0[10:8]),
          $sformatf("(or %0d); ", counter0[26:24]),
          $sformatf("8-byte words changed from the stage's:%s", (chunks == "") ? " none" : chunks)});
  endtask

  // ---------------------------------------------------------------- main cycle step

  task automatic step();
    int c;
    bit valid;
    context_t data;
    int j;
    c = cycle;
    if (bist_window_from != NEVER) begin
      mbist_mode = c >= bist_window_from && c < bist_window_to;
    end
    mbist_history[c % HISTORY] = mbist_mode;
    if (c > max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      $display("BENCH FAIL");
      $finish;
    end

    // engines drive from what they knew before this cycle
    drive_engines(c);

    // outputs of this cycle
    if (c > 2) begin
      watch_engine_ports(c);
      check_port_busy(c);
      for (int p = 0; p < partition_count; p++) begin
        check_output(p, c);
      end
      if ($isunknown({mbist_done, mbist_fail}) && !core_in_reset) begin
        fail("mbist_done or mbist_fail unknown");
      end
    end

    // stage and traffic
    for (int p = 0; p < partition_count; p++) begin
      generate_context(p, c, valid, data);
      record_context(p, c, valid, data);
      ctx_in_valid[p] = valid;
      ctx_in_data[p] = data;
      j = (c - DELAYED_OFFSET) % HISTORY;
      if (c >= DELAYED_OFFSET && h_cycle[p][j] == c - DELAYED_OFFSET) begin
        valid = h_valid[p][j];
        data = h_data[p][j];
      end else begin
        valid = 1'b0;
        data = '0;
      end
      if (flood_delayed) begin
        valid = 1'b1;
        data = {12{c[31:0] ^ 32'(p)}};
      end
      if (flip_delayed[p][0] == c || flip_delayed[p][1] == c) begin
        valid = !valid;
        if (valid) begin
          data = random_context();
        end
      end
      d_cycle[p][c % HISTORY] = c;
      d_valid[p][c % HISTORY] = valid;
      d_data[p][c % HISTORY] = data;
      ctx_delayed_valid[p] = valid;
      ctx_delayed_data[p] = data;
    end

    // core reset requests from the test
    if (reset_assert_request) begin
      reset_assert_request = 1'b0;
      rst_n = 1'b0;
      model_core_reset();
    end else if (reset_release_request && core_in_reset) begin
      reset_release_request = 1'b0;
      rst_n = 1'b1;
      core_in_reset = 1'b0;
      last_release = c;
    end
  endtask

  always @(negedge clk) begin
    if (!finished) begin
      step();
    end
  end

  // ---------------------------------------------------------------- register port

  // Every access that no reset met: reg_ack rises at rising reg_clk edge
  // ACCESS_EDGE_FIRST or ACCESS_EDGE_LAST after reg_req rises
  always @(posedge reg_req) begin
    req_rise_time = $realtime;
    req_rise_cycle = cycle;
    req_rise_base = reg_clk_rises;
    // from after the first reg_clk edge past the one that first samples reg_rst_n high
    req_timed = reg_rst_n === 1'b1 && reg_edges >= 2 && !core_in_reset && cycle >= last_release + LINK_IDLE
                && !access_timed_by_test;
  end

  always @(negedge reg_rst_n) begin
    req_timed = 1'b0;
    reg_edges = 0;
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b1) begin
      reg_edges++;
    end
  end

  // An edge in the same time step as reg_req rising is not after it, whichever
  // of the two processes wakes first.
  always @(posedge reg_clk) begin
    reg_clk_rises++;
    reg_clk_rise_time = $realtime;
    if (req_rise_time == $realtime) begin
      req_rise_base = reg_clk_rises;
    end
  end

  // Rising reg_clk edge since reg_req rose at which reg_ack rose now, 0 when
  // reg_ack rose away from a rising edge. reg_ack comes from a register, so the
  // edge has been counted before it changes.
  function automatic int access_edge();
    if (reg_clk_rise_time != $realtime) begin
      return 0;
    end
    return reg_clk_rises - req_rise_base;
  endfunction

  always @(posedge reg_ack) begin
    int edge_number;
    ack_rise_cycle = cycle;
    if (!resets_applied || test_mode) begin
      // power-up state before any reset, or test modes, where reg_ack follows
      // the chains (interface, Test and BIST): nothing is judged
    end else if (!reg_req) begin
      fail("reg_ack rose without reg_req");
    end
    edge_number = access_edge();
    if (resets_applied && !test_mode && req_timed && last_assert < req_rise_cycle) begin
      access_count++;
      if (edge_number < access_first_seen) access_first_seen = edge_number;
      if (edge_number > access_last_seen) access_last_seen = edge_number;
      // the first one fails the run, the rest are summed at its end
      if (edge_number < ACCESS_EDGE_FIRST || edge_number > ACCESS_EDGE_LAST) begin
        access_bad++;
        if (access_bad == 1) begin
          fail($sformatf("register access to %04x: reg_ack rose at rising reg_clk edge %0d after reg_req rose (0: not at an edge), not %0d or %0d",
                         reg_addr, edge_number, ACCESS_EDGE_FIRST, ACCESS_EDGE_LAST));
        end
      end
    end
  end

  always @(negedge reg_ack) begin
    if (reg_req && reg_rst_n) begin
      fail("reg_ack fell while reg_req was still high");
    end
  end

  always @(negedge reg_clk) begin
    if (!reg_rst_n && reg_ack === 1'b1) begin
      fail("reg_ack high while reg_rst_n is asserted");
    end
    if (reg_ack !== 1'b1 && reg_rdata !== 32'h0 && reg_rst_n && cycle > 20) begin
      fail($sformatf("reg_rdata %08x while reg_ack is low", reg_rdata));
    end
  end

  // One four-phase access; returns 0 when a register reset cut it off
  task automatic register_access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                                 output bit done);
    int id;
    int entry;
    int waited;
    int start_cycle;
    done = 1'b0;
    rdata = '0;
    id = write ? id_of_address(address) : -1;
    @(negedge reg_clk);
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    start_cycle = cycle;
    if (id >= 0) begin
      entry = config_add(id, cycle, NEVER, wdata & ((id == MAX_WAIT_ID) ? 32'hF : config_mask(id % 7)));
    end
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        return;
      end
      if (waited > 600) begin
        fail($sformatf("register access to %04x not acknowledged after 600 reg_clk cycles", address));
        return;
      end
    end
    // acknowledged during a core reset: carried out before it, so the reset undid it
    if (id >= 0) begin
      if (last_assert > start_cycle && ack_rise_cycle >= last_assert
          && (core_in_reset || ack_rise_cycle < last_release + LINK_IDLE)) begin
        cfg_ack[id][entry] = last_assert - 1;
      end else begin
        cfg_ack[id][entry] = ack_rise_cycle;
      end
    end
    rdata = reg_rdata;
    done = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        return;
      end
    end
  endtask

  // Accesses go through one driver process, in order
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
  } register_op_t;

  register_op_t register_ops [$];
  int register_ops_issued = 0;
  int register_ops_done = 0;
  logic [31:0] register_result;
  bit register_result_done;

  initial begin
    register_op_t op;
    logic [31:0] rdata;
    bit done;
    forever begin
      wait (register_ops.size() > 0);
      op = register_ops.pop_front();
      register_access(op.write, op.address, op.data, rdata, done);
      register_result = rdata;
      register_result_done = done;
      register_ops_done++;
    end
  end

  task automatic register_op(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] rdata,
                             output bit done);
    int ticket;
    register_ops.push_back('{write: write, address: address, data: data});
    register_ops_issued++;
    ticket = register_ops_issued;
    wait (register_ops_done >= ticket);
    rdata = register_result;
    done = register_result_done;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    register_op(1'b1, address, data, ignored, done);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    bit done;
    register_op(1'b0, address, '0, data, done);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s (%04x) reads %08x, expected %08x (mask %08x)", name, address, data, expected, mask));
    end
  endtask

  task automatic expect_counter(logic [15:0] address, int expected, int tolerance, string name);
    logic [31:0] data;
    int value;
    int low;
    int high;
    read_register(address, data);
    value = 0;
    value[15:0] = data[15:0];
    low = expected - tolerance;
    high = expected + tolerance;
    if (high > 65535) high = 65535;
    if (low > 65535) low = 65535;
    if (value < low || value > high) begin
      fail($sformatf("%s reads %0d, model %0d (tolerance %0d)", name, data[15:0], expected, tolerance));
    end
  endtask

  // ---------------------------------------------------------------- test utilities

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic assert_core_reset();
    reset_assert_request = 1'b1;
    while (!core_in_reset || reset_assert_request) begin
      @(posedge clk);
    end
  endtask

  task automatic release_core_reset();
    reset_release_request = 1'b1;
    while (core_in_reset) begin
      @(posedge clk);
    end
  endtask

  task automatic core_reset(int length);
    assert_core_reset();
    wait_cycles(length);
    release_core_reset();
  endtask

  // Balanced mapping with random fields and offsets
  task automatic plan_configuration();
    for (int p = 0; p < partition_count; p++) begin
      planned[config_id(p, 0)] = 32'h1 | ((p / 2) << 1) | (($urandom % 3) << 8);
      planned[config_id(p, 1)] = 32'h1 | ((p / 4) << 1) | (($urandom % 6) << 8);
      for (int w = 2; w < 7; w++) begin
        planned[config_id(p, w)] = {2'b0, 6'($urandom % OFFSETS), 2'b0, 6'($urandom % OFFSETS),
                                    2'b0, 6'($urandom % OFFSETS), 2'b0, 6'($urandom % OFFSETS)};
      end
    end
  endtask

  // Offsets first, so enables start with the right key
  task automatic configure_all();
    for (int p = 0; p < partition_count; p++) begin
      for (int w = 2; w < 7; w++) begin
        write_register(partition_address(p, 12'(w)), planned[config_id(p, w)]);
      end
    end
    for (int p = 0; p < partition_count; p++) begin
      write_register(partition_address(p, LOOKUP_CTRL), planned[config_id(p, 0)]);
      write_register(partition_address(p, COUNTER_CTRL), planned[config_id(p, 1)]);
    end
  endtask

  // Enables, ports and fields alone, with the offsets left at reset
  task automatic configure_ports();
    for (int p = 0; p < partition_count; p++) begin
      write_register(partition_address(p, LOOKUP_CTRL), planned[config_id(p, 0)]);
      write_register(partition_address(p, COUNTER_CTRL), planned[config_id(p, 1)]);
    end
  endtask

  task automatic start_up();
    plan_configuration();
    for (int e = 0; e < engine_count; e++) begin
      engine_delay[e] = 0;
    end
    // both resets held across several edges of their clocks
    repeat (3) @(posedge reg_clk);
    #(2.0);
    reg_rst_n = 1'b1;
    wait_cycles(4);
    release_core_reset();
    wait_cycles(20);
    macro_baseline();
  endtask

  // Stop traffic, let queues and engines empty
  task automatic drain(int length);
    int waited;
    traffic = TRAFFIC_IDLE;
    wait_cycles(length);
    waited = 0;
    while (pending.size() != 0 && waited < ENGINE_DELAY_MAX + 100) begin
      wait_cycles(10);
      waited += 10;
    end
    if (waited > 0) begin
      wait_cycles(20);
    end
  endtask

  // ---------------------------------------------------------------- macro clocks

  function automatic string macro_name(int partition, int macro);
    return $sformatf("u_partition%0d.%s", partition, macro_instance(macro));
  endfunction

  // Each macro name must find its own instance, in RTL and in netlists alike
  function automatic void check_macro_names();
    bit taken [string];
    string path;
    if (macro_faults::read_edges.num() != partition_count * 3) begin
      fail($sformatf("%0d macro model instances, expected %0d", macro_faults::read_edges.num(), partition_count * 3));
    end
    for (int p = 0; p < partition_count; p++) begin
      for (int m = 0; m < 3; m++) begin
        path = macro_faults::path_of(macro_name(p, m));
        if (path.len() == 0) begin
          fail($sformatf("no single instance named %s", macro_name(p, m)));
        end else if (taken.exists(path)) begin
          fail($sformatf("instance %s found for two macro names", path));
        end else begin
          taken[path] = 1'b1;
        end
      end
    end
  endfunction

  // Counts from here on are judged against the model's expectations, which start at zero
  task automatic macro_baseline();
    check_macro_names();
    for (int p = 0; p < partition_count; p++) begin
      for (int m = 0; m < 3; m++) begin
        macro_base_reads[p][m] = macro_faults::edges_of(macro_name(p, m), 1'b0);
        macro_base_writes[p][m] = macro_faults::edges_of(macro_name(p, m), 1'b1);
      end
      for (int kind = 0; kind < 2; kind++) begin
        expect_reads[p][kind] = 0;
        expect_writes[p][kind] = 0;
        read_tolerance[p][kind] = 0;
        write_tolerance[p][kind] = 0;
      end
    end
  endtask

  // In func, a macro is clocked for a read only for a context whose result of its
  // kind was issued and written, and for a write only for an accepted return
  task automatic check_macro_edges();
    longint reads;
    longint writes;
    int kind;
    for (int p = 0; p < partition_count; p++) begin
      for (int m = 0; m < 3; m++) begin
        kind = (m == 2) ? 1 : 0;
        reads = macro_faults::edges_of(macro_name(p, m), 1'b0);
        writes = macro_faults::edges_of(macro_name(p, m), 1'b1);
        if (reads < 0 || writes < 0 || macro_base_reads[p][m] < 0 || macro_base_writes[p][m] < 0) begin
          fail($sformatf("no clock edge count for one instance named %s", macro_name(p, m)));
          continue;
        end
        reads -= macro_base_reads[p][m];
        writes -= macro_base_writes[p][m];
        if (trace > 0) begin
          $display("macro %s: %0d reads (model %0d + %0d), %0d writes (model %0d - %0d)", macro_name(p, m), reads,
                   expect_reads[p][kind], read_tolerance[p][kind], writes, expect_writes[p][kind], write_tolerance[p][kind]);
        end
        if (reads < expect_reads[p][kind] || reads > expect_reads[p][kind] + read_tolerance[p][kind]) begin
          fail($sformatf("macro %s clocked for %0d reads, the model allows %0d (tolerance %0d)", macro_name(p, m), reads,
                         expect_reads[p][kind], read_tolerance[p][kind]));
        end
        if (writes > expect_writes[p][kind] || writes < expect_writes[p][kind] - write_tolerance[p][kind]) begin
          fail($sformatf("macro %s clocked for %0d writes, the model allows %0d (tolerance %0d)", macro_name(p, m), writes,
                         expect_writes[p][kind], write_tolerance[p][kind]));
        end
      end
    end
  endtask

  // Every counter against the model, and credits back at their depth
  task automatic check_counters(bit top_counters);
    int lost;
    logic [31:0] stale;
    logic [31:0] stale_drops;
    logic [31:0] full_drops;
    logic [31:0] age_drops;
    for (int e = 0; e < engine_count; e++) begin
      if (engine_block_credits[e] != CREDITS || engine_uncredited[e] != 0 || engine_return_credits[e] != CREDITS
          || pending_count[e] != 0) begin
        fail($sformatf("engine %0d after draining: %0d request credits with the block, %0d return credits, %0d returns pending",
                       e, engine_block_credits[e], engine_return_credits[e], pending_count[e]));
      end
    end
    if (deferred_requests.size() != 0 || deferred_returns.size() != 0) begin
      fail("requests or returns never matched to a partition's slot count");
    end
    check_macro_edges();
    for (int p = 0; p < partition_count; p++) begin
      expect_counter(partition_address(p, LATE_RETURNS), expect_late_returns[p], return_tolerance[p],
                     $sformatf("partition %0d LATE_RETURNS", p));
      expect_counter(partition_address(p, STRAY_RETURNS), expect_stray_returns[p], return_tolerance[p],
                     $sformatf("partition %0d STRAY_RETURNS", p));
      expect_counter(partition_address(p, ALIGN_ERRORS), expect_align[p], 0, $sformatf("partition %0d ALIGN_ERRORS", p));
      expect_counter(partition_address(p, LOOKUP_LATE), seen_lookup_late[p], 0, $sformatf("partition %0d LOOKUP_LATE", p));
      expect_counter(partition_address(p, COUNTER_LATE), seen_counter_late[p], 0, $sformatf("partition %0d COUNTER_LATE", p));
    end
    if (!top_counters || drops_unknown) begin
      return;
    end
    for (int e = 0; e < lookup_port_count; e++) begin
      read_register(LOOKUP_AGE_DROPS + 16'(e), age_drops);
      read_register(LOOKUP_FULL_DROPS + 16'(e), full_drops);
      lost = issued[e] - accepted[e];
      if (int'(age_drops[15:0]) + int'(full_drops[15:0]) != lost) begin
        fail($sformatf("lookup port %0d: %0d requests issued, %0d reached the engine, drop counters %0d (age) + %0d (full)",
                       e, issued[e], accepted[e], age_drops[15:0], full_drops[15:0]));
      end
    end
    for (int j = 0; j < counter_port_count; j++) begin
      read_register(COUNTER_STALE + 16'(j), stale);
      read_register(COUNTER_STALE_DROPS + 16'(j), stale_drops);
      read_register(COUNTER_FULL_DROPS + 16'(j), full_drops);
      lost = issued[LOOKUP_PORTS + j] - accepted[LOOKUP_PORTS + j];
      $display("counter/meter port %0d: issued %0d, reached the engine %0d (after more than MAX_WAIT %0d), stale %0d, stale drops %0d, full drops %0d",
               j, issued[LOOKUP_PORTS + j], accepted[LOOKUP_PORTS + j], accepted_stale[LOOKUP_PORTS + j], stale[15:0],
               stale_drops[15:0], full_drops[15:0]);
      if (int'(stale_drops[15:0]) + int'(full_drops[15:0]) != lost) begin
        fail($sformatf("counter/meter port %0d: %0d requests issued, %0d reached the engine, drop counters %0d (stale) + %0d (full)",
                       j, issued[LOOKUP_PORTS + j], accepted[LOOKUP_PORTS + j], stale_drops[15:0], full_drops[15:0]));
      end
      // Each one sent after MAX_WAIT went through the stale queue; one moved there is sent or dropped
      if (int'(stale[15:0]) < accepted_stale[LOOKUP_PORTS + j]
          || int'(stale[15:0]) > accepted_stale[LOOKUP_PORTS + j] + int'(stale_drops[15:0])) begin
        fail($sformatf("counter/meter port %0d: %0d requests reached the engine after waiting more than MAX_WAIT, COUNTER_STALE %0d must lie between that and that plus COUNTER_STALE_DROPS %0d",
                       j, accepted_stale[LOOKUP_PORTS + j], stale[15:0], stale_drops[15:0]));
      end
    end
  endtask

  // ---------------------------------------------------------------- runs

  task automatic run_workload();
    int from;
    start_up();
    configure_all();
    traffic = TRAFFIC_SCHEDULED;
    exact_latency = 1'b1;
    from = cycle + 1;
    no_late_from = from;
    wait_cycles(250);
    window_from = cycle;
    window_to = cycle + 2000;
    $display("FIGURE steady_from_ns %0d", longint'($realtime));
    wait_cycles(2000);
    $display("FIGURE steady_to_ns %0d", longint'($realtime));
    wait_cycles(1);
    $display("FIGURE results_per_kilocycle %0d", window_results * 1000 / (window_to - window_from));
    $display("FIGURE late_results %0d", window_late);
    if (window_results * 1000 / (window_to - window_from) < 6000 || window_late != 0) begin
      fail($sformatf("sustained load merged %0d results on time and %0d late in %0d cycles",
                     window_results, window_late, window_to - window_from));
    end
    drain(150);
    check_counters(1'b1);
  endtask

  task automatic run_contention();
    start_up();
    configure_all();
    traffic = TRAFFIC_RANDOM;
    garbage_when_invalid = 1'b1;
    wait_cycles(3000);
    drain(200);
    check_counters(1'b1);
  endtask

  task automatic run_slow_engines();
    start_up();
    configure_all();
    traffic = TRAFFIC_SCHEDULED;
    valid_percent = 60;
    exact_latency = 1'b1;
    trip_mode = TRIP_SLOW;
    duplicate_percent = 3;
    stray_per_mille = 8;
    wait_cycles(2500);
    trip_mode = TRIP_FIXED;
    duplicate_percent = 0;
    stray_per_mille = 0;
    drain(300);
    check_counters(1'b1);
  endtask

  // MAX_WAIT at its reset value, partitions 0 and 1 send a lookup to port 0 in every
  // cycle, and the engine returns each credit in the cycle after the request. The port
  // takes one request a cycle, so both queues back up and their heads are dropped for
  // age. A queue then holds at most four requests and takes a new one in the cycle its
  // head leaves, so no request finds a queue full.
  task automatic lookup_age_backlog();
    logic [31:0] full [2];
    logic [31:0] age [2];
    for (int p = 0; p < 2; p++) begin
      planned[config_id(p, 0)] = 32'h001;
      write_register(partition_address(p, LOOKUP_CTRL), 32'h001);
    end
    wait_cycles(20);
    read_register(LOOKUP_FULL_DROPS, full[0]);
    read_register(LOOKUP_AGE_DROPS, age[0]);
    lookup_partitions = 8'h03;
    traffic = TRAFFIC_LOOKUPS;
    wait_cycles(300);
    traffic = TRAFFIC_IDLE;
    wait_cycles(150);
    read_register(LOOKUP_FULL_DROPS, full[1]);
    read_register(LOOKUP_AGE_DROPS, age[1]);
    $display("lookups from partitions 0 and 1 to port 0 in every cycle: LOOKUP_AGE_DROPS0 +%0d, LOOKUP_FULL_DROPS0 +%0d",
             age[1][15:0] - age[0][15:0], full[1][15:0] - full[0][15:0]);
    if (full[1][15:0] != full[0][15:0]) begin
      fail($sformatf("lookups from partitions 0 and 1 to port 0 in every cycle with MAX_WAIT 3: LOOKUP_FULL_DROPS0 +%0d, expected +0",
                     full[1][15:0] - full[0][15:0]));
    end
    if (age[1][15:0] == age[0][15:0]) begin
      fail("lookups from partitions 0 and 1 to port 0 in every cycle: no lookup dropped for age, so the queues never backed up");
    end
  endtask

  // Partition 0 alone sends a lookup to port 0 in every cycle, and the engine returns
  // each request credit 8 cycles after the request. A credit then comes round in
  // 8 + CREDIT_TO_GRANT + GRANT_TO_PORT = 12 cycles, so the 8 credits carry 8 requests
  // in 12 cycles. The port must send in every cycle in which it holds a credit and the
  // queue holds a request within MAX_WAIT, which check_port_busy() judges from the pins.
  task automatic lookup_credit_loop();
    localparam int WINDOW = 1000;
    logic [31:0] full [2];
    int loop;
    int first;
    int sent;
    drain(50);
    read_register(LOOKUP_FULL_DROPS, full[0]);
    if (engine_block_credits[0] != CREDITS || engine_uncredited[0] != 0) begin
      fail($sformatf("lookup port 0 not idle before the credit loop run: %0d request credits with the block", engine_block_credits[0]));
    end
    credit_delay[0] = 8;
    loop = credit_delay[0] + CREDIT_TO_GRANT + GRANT_TO_PORT;
    busy_idle = 0;
    busy_port = 0;
    busy_from = cycle + 1;
    lookup_partitions = 8'h01;
    traffic = TRAFFIC_LOOKUPS;
    wait_cycles(100);
    first = taken_total[0];
    wait_cycles(WINDOW);
    sent = taken_total[0] - first;
    traffic = TRAFFIC_IDLE;
    wait_cycles(20);
    busy_port = -1;
    $display("lookup port 0 with credits back 8 cycles after each request: %0d requests in %0d cycles (at least %0d), %0d cycles idle with a credit and a request within MAX_WAIT",
             sent, WINDOW, CREDITS * (WINDOW / loop), busy_idle);
    if (sent < CREDITS * (WINDOW / loop)) begin
      fail($sformatf("lookup port 0 with a %0d-cycle credit loop sent %0d requests in %0d cycles, at least %0d expected",
                     loop, sent, WINDOW, CREDITS * (WINDOW / loop)));
    end
    credit_delay[0] = 1;
    drain(150);
    read_register(LOOKUP_FULL_DROPS, full[1]);
    if (full[1][15:0] != full[0][15:0]) begin
      fail($sformatf("lookups from partition 0 alone to port 0: LOOKUP_FULL_DROPS0 +%0d, expected +0", full[1][15:0] - full[0][15:0]));
    end
  endtask

  // Counter/meter port 0 holds back its credits until the block has none. Heads of
  // partitions 0 to heads-1, all from one cycle t, reach MAX_WAIT in cycle t + 8 and
  // are not granted, so one moves to the stale queue at the end of that cycle and the
  // next at the end of the following one. The first credit comes back for a grant in
  // t + 9, so the stale sends are on the port in t + 11 and t + 12.
  task automatic stale_move_timing();
    logic [31:0] stale [2];
    logic [31:0] drops [2];
    int t;
    int first_send;
    int expected_sends [2];
    int seen_sends [2];
    int swap;
    logic [31:0] wait0;
    logic [31:0] wait1;
    drain(20);
    traffic = TRAFFIC_DIRECTED;
    read_register(COUNTER_STALE, stale[0]);
    read_register(COUNTER_STALE_DROPS, drops[0]);
    for (int heads = 1; heads <= 2; heads++) begin
      stall_from[LOOKUP_PORTS] = cycle;
      stall_to[LOOKUP_PORTS] = NEVER;
      t = cycle + 2;
      for (int n = 0; n < CREDITS; n++) begin
        directed[(t + 2 * n) * PARTITIONS] = 2'b10;
      end
      wait_cycles(40);
      if (engine_block_credits[LOOKUP_PORTS] != 0) begin
        fail($sformatf("counter/meter port 0 still holds %0d request credits", engine_block_credits[LOOKUP_PORTS]));
      end
      t = cycle + 2;
      for (int p = 0; p < heads; p++) begin
        directed[t * PARTITIONS + p] = 2'b10;
      end
      config_at(MAX_WAIT_ID, t, wait0, wait1);
      first_send = t + REQUEST_LATENCY + int'(wait0[3:0]) + 1;
      stall_to[LOOKUP_PORTS] = first_send - GRANT_TO_PORT - CREDIT_TO_GRANT;
      wait_cycles(40);
      for (int p = 0; p < 2; p++) begin
        expected_sends[p] = (p < heads) ? first_send + p : -1;
        seen_sends[p] = h_counter_arrival[p][t % HISTORY];
      end
      if (seen_sends[1] >= 0 && seen_sends[0] > seen_sends[1]) begin
        swap = seen_sends[0];
        seen_sends[0] = seen_sends[1];
        seen_sends[1] = swap;
      end
      $display("counter/meter heads at MAX_WAIT in cycle %0d without a credit, %0d of them: sent in cycles %0d and %0d, expected %0d and %0d",
               t + REQUEST_LATENCY - GRANT_TO_PORT + int'(wait0[3:0]), heads, seen_sends[0], seen_sends[1],
               expected_sends[0], expected_sends[1]);
      if (seen_sends[0] != expected_sends[0] || seen_sends[1] != expected_sends[1]) begin
        fail($sformatf("counter/meter heads of contexts from cycle %0d at MAX_WAIT without a credit, %0d of them: sent from the stale queue in cycles %0d and %0d, expected %0d and %0d (-1: none)",
                       t, heads, seen_sends[0], seen_sends[1], expected_sends[0], expected_sends[1]));
      end
    end
    stall_from[LOOKUP_PORTS] = NEVER;
    stall_to[LOOKUP_PORTS] = NEVER;
    drain(150);
    read_register(COUNTER_STALE, stale[1]);
    read_register(COUNTER_STALE_DROPS, drops[1]);
    if (stale[1][15:0] - stale[0][15:0] != 16'd3 || drops[1][15:0] != drops[0][15:0]) begin
      fail($sformatf("three counter/meter heads moved to the stale queue: COUNTER_STALE0 +%0d, COUNTER_STALE_DROPS0 +%0d; expected +3 and +0",
                     stale[1][15:0] - stale[0][15:0], drops[1][15:0] - drops[0][15:0]));
    end
  endtask

  // MAX_WAIT 15 and counter/meter port 0 without a credit: heads of partitions 0 to 3, 6
  // and 7, all from one cycle t, reach MAX_WAIT in t + 20 and move to the stale queue one
  // a cycle, the last at a wait of 20 in t + 25. Credits come back for grants from t + 21,
  // so the first five are sent as they arrive, on the port in t + 23 to t + 27. The last
  // has waited 21 cycles in its first cycle in the stale queue, so it is dropped and never
  // sent. Which head moves last is free; with round-robin moves it is partition 6 once a
  // lone head of partition 6 has moved, and four rounds put that head in each of its
  // queue's four entries.
  task automatic stale_bound_at_move();
    localparam logic [PARTITIONS-1:0] HEADS = 8'hCF;
    localparam int HELD_WAIT = 15;
    logic [31:0] stale [2];
    logic [31:0] drops [2];
    logic [PARTITIONS-1:0] senders;
    int t;
    int heads;
    int expected_sent;
    int first_send;
    int sent;
    int earliest;
    int latest;
    int arrival;
    int unsent;
    write_register(MAX_WAIT, 32'(HELD_WAIT));
    set_port(6, 1, 0);
    set_port(7, 1, 0);
    drain(20);
    traffic = TRAFFIC_DIRECTED;
    read_register(COUNTER_STALE, stale[0]);
    read_register(COUNTER_STALE_DROPS, drops[0]);
    for (int round = 0; round <= 4; round++) begin
      stall_from[LOOKUP_PORTS] = cycle;
      stall_to[LOOKUP_PORTS] = NEVER;
      t = cycle + 2;
      for (int n = 0; n < CREDITS; n++) begin
        directed[(t + 2 * n) * PARTITIONS] = 2'b10;
      end
      wait_cycles(40);
      if (engine_block_credits[LOOKUP_PORTS] != 0) begin
        fail($sformatf("counter/meter port 0 still holds %0d request credits", engine_block_credits[LOOKUP_PORTS]));
      end

      // heads from one cycle
      senders = (round == 0) ? 8'h40 : HEADS;
      heads = $countones(senders);
      t = cycle + 2;
      for (int p = 0; p < partition_count; p++) begin
        if (senders[p]) begin
          directed[t * PARTITIONS + p] = 2'b10;
        end
      end
      first_send = t + REQUEST_LATENCY + HELD_WAIT + 1;
      stall_to[LOOKUP_PORTS] = first_send - GRANT_TO_PORT - CREDIT_TO_GRANT;
      wait_cycles(40);

      // sends one a cycle from the stale queue while the wait allows
      expected_sent = (heads < STALE_LIMIT - HELD_WAIT) ? heads : STALE_LIMIT - HELD_WAIT;
      sent = 0;
      earliest = NEVER;
      latest = -1;
      unsent = -1;
      for (int p = 0; p < partition_count; p++) begin
        if (!senders[p]) continue;
        arrival = h_counter_arrival[p][t % HISTORY];
        if (arrival < 0) begin
          unsent = p;
          continue;
        end
        sent++;
        if (arrival < earliest) earliest = arrival;
        if (arrival > latest) latest = arrival;
      end
      $display("%0d counter/meter heads of contexts from cycle %0d held past MAX_WAIT %0d: %0d sent in cycles %0d to %0d, %s",
               heads, t, HELD_WAIT, sent, earliest, latest,
               (unsent < 0) ? "none dropped" : $sformatf("partition %0d's dropped", unsent));
      if (sent != expected_sent || earliest != first_send || latest != first_send + expected_sent - 1) begin
        fail($sformatf("%0d counter/meter heads of contexts from cycle %0d held past MAX_WAIT %0d: %0d sent in cycles %0d to %0d, expected %0d in cycles %0d to %0d",
                       heads, t, HELD_WAIT, sent, earliest, latest, expected_sent, first_send,
                       first_send + expected_sent - 1));
      end
    end
    stall_from[LOOKUP_PORTS] = NEVER;
    stall_to[LOOKUP_PORTS] = NEVER;
    drain(150);
    read_register(COUNTER_STALE, stale[1]);
    read_register(COUNTER_STALE_DROPS, drops[1]);
    if (stale[1][15:0] - stale[0][15:0] != 16'd25 || drops[1][15:0] - drops[0][15:0] != 16'd4) begin
      fail($sformatf("25 counter/meter heads moved to the stale queue, 4 of them at a wait of 20: COUNTER_STALE0 +%0d, COUNTER_STALE_DROPS0 +%0d; expected +25 and +4",
                     stale[1][15:0] - stale[0][15:0], drops[1][15:0] - drops[0][15:0]));
    end
    set_port(6, 1, 1);
    set_port(7, 1, 1);
    write_register(MAX_WAIT, 32'd3);
  endtask

  task automatic run_credit_stall();
    int resume;
    start_up();
    configure_all();
    traffic = TRAFFIC_SCHEDULED;
    wait_cycles(300);
    stall_from[1] = cycle + 10;
    stall_to[1] = cycle + 210;
    stall_from[LOOKUP_PORTS] = cycle + 60;
    stall_to[LOOKUP_PORTS] = cycle + 260;
    resume = cycle + 260;
    no_late_from = resume + 100;
    wait_cycles(900);
    drain(200);
    check_counters(1'b1);

    // queue heads at MAX_WAIT
    no_late_from = NEVER;
    lookup_age_backlog();
    lookup_credit_loop();
    stale_move_timing();
    stale_bound_at_move();
    check_counters(1'b1);
  endtask

  // Reset values of the partition registers (interface, Partition registers): the
  // control and offset words and MBIST_CTRL read 0 in every defined bit. The event
  // counters are left out, since returns may count as soon as the core leaves reset.
  task automatic check_partition_reset_values(string when);
    string names [7] = '{"LOOKUP_CTRL", "COUNTER_CTRL", "KEY_OFFSET0", "KEY_OFFSET1",
                         "KEY_OFFSET2", "KEY_OFFSET3", "INDEX_OFFSET"};
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int word = 0; word < 7; word++) begin
        expect_register(partition_address(p, 12'(word)), 32'h0, config_mask(word),
                        $sformatf("partition %0d %s %s", p, names[word], when));
      end
      expect_register(partition_address(p, MBIST_CTRL), 32'h0, MBIST_READ_MASK,
                      $sformatf("partition %0d MBIST_CTRL %s", p, when));
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    int release_cycle;
    start_up();
    configure_all();
    write_register(MAX_WAIT, 32'd5);
    traffic = TRAFFIC_SCHEDULED;
    exact_latency = 1'b1;
    wait_cycles(400);

    // reset alone in mid-traffic, an access waiting through it
    for (int e = 0; e < engine_count; e++) begin
      engine_delay[e] = (e == 0 || e == 4) ? 2 : 2 + int'($urandom % 14);
    end
    engine_delay[3] = 15;
    fabricate_after_reset = 1'b1;
    assert_core_reset();
    fork
      begin
        read_register(MAX_WAIT, data);
      end
      begin
        wait_cycles(12);
        release_core_reset();
      end
    join
    release_cycle = last_release;
    if (ack_rise_cycle < release_cycle + LINK_IDLE) begin
      fail($sformatf("register read during core reset acknowledged in cycle %0d, before release + %0d (%0d)",
                     ack_rise_cycle, LINK_IDLE, release_cycle + LINK_IDLE));
    end
    if (data != 32'd3) begin
      fail($sformatf("register read waiting through core reset returned %08x, not the reset value of MAX_WAIT", data));
    end
    fabricate_after_reset = 1'b0;
    if (fabricated_count != ENGINES) begin
      fail("engines did not all return something after reset");
    end
    // every partition's configuration and BIST registers read their reset values,
    // though all were configured before the reset
    check_partition_reset_values("after core reset in mid-traffic");

    // full load again once configured
    configure_all();
    no_late_from = cycle + 1;
    wait_cycles(600);
    drain(150);
    check_counters(1'b1);
  endtask

  task automatic run_reg_reset();
    logic [31:0] data;
    int latency;
    int edge_number;
    start_up();
    configure_all();
    traffic = TRAFFIC_SCHEDULED;
    exact_latency = 1'b1;
    no_late_from = cycle + 1;
    wait_cycles(200);
    for (int phase = 0; phase < 5; phase++) begin
      fork
        begin
          if (phase == 4) begin
            write_register(MAX_WAIT, 32'd6);
          end else begin
            read_register(partition_address(phase, LOOKUP_CTRL), data);
          end
        end
        begin
          @(posedge reg_req);
          #(3.0 + 10.0 * phase);
          reg_rst_n = 1'b0;
        end
      join
      #(20.0);
      if (reg_ack !== 1'b0) begin
        fail("reg_ack high during register reset");
      end
      #(13.0);
      @(negedge reg_clk);
      #(2.0);
      reg_rst_n = 1'b1;

      // first access: reg_req rises between the first and second reg_clk edges after
      // the edge that first samples reg_rst_n high, at a phase that moves each time
      @(posedge reg_clk);
      @(posedge reg_clk);
      #(0.5 + 2.2 * phase);
      reg_write = 1'b0;
      reg_addr = partition_address(phase + 1, COUNTER_CTRL);
      access_timed_by_test = 1'b1;
      reg_req = 1'b1;
      latency = 0;
      edge_number = -1;
      while (reg_ack !== 1'b1) begin
        @(reg_ack or negedge reg_clk);
        if (reg_ack === 1'b1) begin
          edge_number = access_edge();
        end else begin
          latency++;
        end
        if (latency > 1200) begin
          fail("first access after register reset never acknowledged");
          break;
        end
      end
      @(negedge reg_clk);
      if ((reg_rdata & COUNTER_CTRL_MASK) != planned[config_id(phase + 1, 1)]) begin
        fail($sformatf("first access after register reset read %08x, expected %08x", reg_rdata, planned[config_id(phase + 1, 1)]));
      end
      $display("first access after register reset, reg_req %0.1f ns after the first edge past release: reg_ack at rising reg_clk edge %0d",
               0.5 + 2.2 * phase, edge_number);
      if (edge_number < ACCESS_EDGE_FIRST || edge_number > ACCESS_EDGE_LAST) begin
        fail($sformatf("first access after register reset: reg_ack rose at rising reg_clk edge %0d after reg_req rose (0: not at an edge), not %0d or %0d",
                       edge_number, ACCESS_EDGE_FIRST, ACCESS_EDGE_LAST));
      end
      reg_req = 1'b0;
      reg_addr = '0;
      access_timed_by_test = 1'b0;
      while (reg_ack !== 1'b0) begin
        @(negedge reg_clk);
      end
      wait_cycles(100);
    end

    // address map corners
    read_register(MAX_WAIT, data);
    if (data != 32'd3 && data != 32'd6) begin
      fail($sformatf("MAX_WAIT reads %08x after a write cut by register reset, expected 3 or 6", data));
    end
    expect_register(16'h9000, 32'h0, 32'hFFFF_FFFF, "unlisted target");
    expect_register(partition_address(2, 12'h007), 32'h0, 32'hFFFF_FFFF, "unlisted partition address");
    expect_register(16'h8001, 32'h0, 32'hFFFF_FFFF, "unlisted top address");
    // the top decodes address bits 11:10, so these are unlisted
    expect_register(16'h8C00, 32'h0, 32'hFFFF_FFFF, "top address 8C00 (MAX_WAIT with bits 11:10 set)");
    expect_register(16'h8400, 32'h0, 32'hFFFF_FFFF, "top address 8400 (MAX_WAIT with bit 10 set)");
    write_register(16'h8800, 32'h0000_000A);
    expect_register(MAX_WAIT, data, 32'hFFFF_FFFF, "MAX_WAIT after a write to 8800");
    expect_register(partition_address(2, 12'hC00), planned[config_id(2, 0)], LOOKUP_CTRL_MASK, "LOOKUP_CTRL with address bits 11:10 set");
    write_register(partition_address(2, 12'h007), 32'hFFFF_FFFF);
    write_register(16'hA123, 32'hFFFF_FFFF);
    expect_register(partition_address(2, LOOKUP_CTRL), planned[config_id(2, 0)], 32'hFFFF_FFFF, "LOOKUP_CTRL");
    drain(150);
    check_counters(1'b1);
    register_map_sweep();
  endtask

  // Value a mapped register holds while the block is idle, from the model; -1 when unmapped
  function automatic longint register_model(logic [15:0] address);
    int p;
    int word;
    if (address[15:12] == 4'h8) begin
      if (address[11:0] == 12'h000) return longint'(cfg_base_now(MAX_WAIT_ID));
      return -1;
    end
    if (address[15:12] > 4'h7) return -1;
    p = int'(address[15:12]);
    word = int'(address[9:0]);
    if (word < 7) return longint'(cfg_base_now(config_id(p, word)));
    case (word)
      8: return 0;
      16: return longint'(expect_late_returns[p]);
      17: return longint'(expect_stray_returns[p]);
      18: return longint'(expect_align[p]);
      19: return longint'(seen_lookup_late[p]);
      20: return longint'(seen_counter_late[p]);
      default: return -1;
    endcase
  endfunction

  function automatic logic [31:0] cfg_base_now(int id);
    logic [31:0] value0;
    logic [31:0] value1;
    config_at(id, cycle, value0, value1);
    return value0;
  endfunction

  // Every mapped register address of the partitions and of the top
  task automatic mapped_addresses(output logic [15:0] mapped [$]);
    mapped.delete();
    for (int p = 0; p < partition_count; p++) begin
      for (int word = 0; word < 7; word++) mapped.push_back(partition_address(p, 12'(word)));
      mapped.push_back(partition_address(p, MBIST_CTRL));
      for (int word = 16; word < 21; word++) mapped.push_back(partition_address(p, 12'(word)));
    end
    mapped.push_back(MAX_WAIT);
    for (int word = 16'h10; word < 16'h1E; word++) begin
      mapped.push_back(16'h8000 + 16'(word));
    end
  endtask

  // Model value of an address while the block is idle, -1 when unmapped; the
  // top's counters as read before
  function automatic longint sweep_expected(logic [15:0] address, logic [31:0] top_value [logic [15:0]]);
    if (top_value.exists(address)) begin
      return longint'(top_value[address]);
    end
    if (address[15:12] == 4'h8 && address[11:10] != 2'b00) begin
      return -1;
    end
    return register_model({address[15:12], 2'b00, address[9:0]});
  endfunction

  // One read against the model: unmapped reads 0, counters saturate. While every
  // cycle brings an alignment error, ALIGN_ERRORS lies between the model's counts
  // around the access, give or take the cycles from the stage to the counter.
  task automatic sweep_read(logic [15:0] address, logic [31:0] top_value [logic [15:0]]);
    logic [31:0] data;
    longint expected;
    bit climbing;
    int p;
    int low;
    int high;
    p = int'(address[15:12]);
    climbing = flood_delayed && address[15:12] < 8 && address[9:0] == 10'(ALIGN_ERRORS);
    low = climbing ? expect_align[p] - 4 : 0;
    read_register(address, data);
    if (climbing) begin
      high = expect_align[p] + 4;
      if (low > 65535) low = 65535;
      if (high > 65535) high = 65535;
      if (int'(data) < low || int'(data) > high) begin
        fail($sformatf("ALIGN_ERRORS at %04x reads %0d while alignment errors arrive in every cycle, model %0d to %0d",
                       address, data, low, high));
      end
      return;
    end
    expected = sweep_expected(address, top_value);
    if (expected < 0) begin
      if (data != 32'h0) fail($sformatf("unmapped address %04x reads %08x, not 0", address, data));
    end else if (address[15:12] < 8 && address[9:0] > 12'h00F) begin
      if (int'(data) != ((expected > 65535) ? 65535 : expected)) begin
        fail($sformatf("counter at %04x reads %0d, model %0d", address, data, expected));
      end
    end else if (data != 32'(expected)) begin
      fail($sformatf("register at %04x reads %08x, model %08x", address, data, 32'(expected)));
    end
  endtask

  // The top's counters, which must hold while the block is idle
  task automatic read_top_counters(output logic [31:0] top_value [logic [15:0]]);
    logic [31:0] data;
    top_value.delete();
    for (int word = 16'h10; word < 16'h1E; word++) begin
      read_register(16'h8000 + 16'(word), data);
      top_value[16'h8000 + 16'(word)] = data;
    end
  endtask

  // Every mapped register of every partition and of the top read back, and each address
  // one bit away from a mapped one read: another mapped register or zero. The top's
  // counters are read first and must hold while the block is idle.
  task automatic register_map_sweep();
    logic [15:0] mapped [$];
    logic [15:0] address;
    bit done [logic [15:0]];
    logic [31:0] top_value [logic [15:0]];
    int reads;
    mapped_addresses(mapped);
    read_top_counters(top_value);
    reads = 0;
    foreach (mapped[n]) begin
      for (int b = -1; b < 16; b++) begin
        address = (b < 0) ? mapped[n] : mapped[n] ^ (16'h1 << b);
        // partitions ignore bits 11 and 10, and targets above the top hold nothing
        if (address[15:12] < 8 && b >= 10 && b < 12) continue;
        if (done.exists(address)) continue;
        done[address] = 1'b1;
        sweep_read(address, top_value);
        reads++;
      end
    end
    $display("register map sweep: %0d addresses read", reads);
  endtask

  // All ones written to each unmapped address one bit away from a mapped one, then
  // every mapped register read back: none may change, and no counter may clear.
  // Run with every counter away from zero.
  task automatic unmapped_write_sweep();
    logic [15:0] mapped [$];
    logic [15:0] address;
    bit done [logic [15:0]];
    logic [31:0] top_value [logic [15:0]];
    int writes;
    mapped_addresses(mapped);
    read_top_counters(top_value);
    foreach (mapped[n]) begin
      done[mapped[n]] = 1'b1;
    end
    writes = 0;
    foreach (mapped[n]) begin
      for (int b = 0; b < 16; b++) begin
        address = mapped[n] ^ (16'h1 << b);
        if (address[15:12] < 8 && b >= 10 && b < 12) continue;
        if (done.exists(address) || sweep_expected(address, top_value) >= 0) continue;
        done[address] = 1'b1;
        write_register(address, 32'hFFFF_FFFF);
        writes++;
      end
    end
    foreach (mapped[n]) begin
      sweep_read(mapped[n], top_value);
    end
    $display("register write sweep: %0d unmapped addresses written, %0d mapped registers read back", writes, mapped.size());
  endtask

  // Core reset at each phase of a read and of a write of MAX_WAIT
  task automatic run_reset_phases();
    logic [31:0] data;
    bit done;
    int req_cycle;
    int assert_at;
    int release_at;
    start_up();
    for (int write = 0; write < 2; write++) begin
      for (int phase = 0; phase < 7; phase++) begin
        write_register(MAX_WAIT, 32'd9);
        assert_at = 0;
        fork
          begin
            if (phase == 0) begin
              @(posedge core_in_reset);
            end
            register_op(write[0], MAX_WAIT, 32'd12, data, done);
          end
          begin
            if (phase == 0) begin
              wait_cycles(3);
              assert_core_reset();
            end else if (phase <= 4) begin
              @(posedge reg_req);
              #(2.0 + 4.0 * (phase - 1) * (phase - 1));
              @(posedge clk);
              assert_core_reset();
            end else if (phase == 5) begin
              @(posedge reg_ack);
              #(1.0);
              @(posedge clk);
              assert_core_reset();
            end else begin
              @(negedge reg_req);
              #(1.0);
              @(posedge clk);
              assert_core_reset();
            end
            assert_at = last_assert;
            wait_cycles(60);
            release_core_reset();
            release_at = last_release;
          end
        join
        wait_cycles(40);
        if (phase == 0 && ack_rise_cycle < release_at + LINK_IDLE) begin
          fail($sformatf("access raised during core reset acknowledged in cycle %0d, before release + %0d (%0d)",
                         ack_rise_cycle, LINK_IDLE, release_at + LINK_IDLE));
        end
        if (!done) begin
          fail($sformatf("access with core reset in phase %0d not completed", phase));
        end
        if (write == 0) begin
          if (ack_rise_cycle < assert_at || (ack_rise_cycle >= assert_at && ack_rise_cycle < release_at + LINK_IDLE)) begin
            if (data != 32'd9) begin
              fail($sformatf("read with core reset in phase %0d acknowledged in cycle %0d (reset %0d to %0d) with %08x, the value before reset is 9",
                             phase, ack_rise_cycle, assert_at, release_at, data));
            end
          end else if (data != 32'd3) begin
            fail($sformatf("read with core reset in phase %0d acknowledged in cycle %0d after the core left reset (%0d) with %08x, the reset value is 3",
                           phase, ack_rise_cycle, release_at, data));
          end
        end else begin
          req_cycle = ack_rise_cycle;
          read_register(MAX_WAIT, data);
          if (req_cycle < release_at + LINK_IDLE && data != 32'd3) begin
            fail($sformatf("write with core reset in phase %0d acknowledged in cycle %0d, before the core left reset (%0d), then MAX_WAIT reads %08x, not 3",
                           phase, req_cycle, release_at, data));
          end
          if (req_cycle >= release_at + LINK_IDLE && data != 32'd12) begin
            fail($sformatf("write with core reset in phase %0d acknowledged in cycle %0d, after the core left reset (%0d), then MAX_WAIT reads %08x, not 12",
                           phase, req_cycle, release_at, data));
          end
        end
      end
    end
    drain(50);
    check_counters(1'b1);
  endtask

  task automatic run_config_change();
    logic [31:0] value;
    start_up();
    configure_all();
    traffic = TRAFFIC_RANDOM;
    valid_percent = 50;
    round_trip = 85;
    allow_collisions = 1'b1;
    wait_cycles(300);

    // enables
    value = planned[config_id(3, 0)];
    write_register(partition_address(3, LOOKUP_CTRL), value & ~32'h1);
    wait_cycles(150);
    write_register(partition_address(3, LOOKUP_CTRL), value);
    value = planned[config_id(6, 1)];
    write_register(partition_address(6, COUNTER_CTRL), value & ~32'h1);
    wait_cycles(120);
    write_register(partition_address(6, COUNTER_CTRL), value);

    // remaps: partition 0 to lookup port 1, partition 5 to counter/meter port 0
    write_register(partition_address(0, LOOKUP_CTRL), (planned[config_id(0, 0)] & ~32'h6) | (32'd1 << 1));
    write_register(partition_address(5, COUNTER_CTRL), planned[config_id(5, 1)] & ~32'h2);
    wait_cycles(200);

    // offsets, including some past the extractor's range
    write_register(partition_address(2, KEY_OFFSET0 + 12'd1), 32'h3F_05_31_2F);
    write_register(partition_address(4, INDEX_OFFSET), 32'h02_30_11_2E);
    wait_cycles(150);

    // overlapping fields, then no field
    write_register(partition_address(1, LOOKUP_CTRL), (planned[config_id(1, 0)] & ~LOOKUP_FIELD_MASK) | (32'd1 << 8));
    write_register(partition_address(1, COUNTER_CTRL), (planned[config_id(1, 1)] & ~COUNTER_FIELD_MASK) | (32'd3 << 8));
    wait_cycles(150);

    // MAX_WAIT from none to long
    write_register(MAX_WAIT, 32'd0);
    wait_cycles(200);
    write_register(MAX_WAIT, 32'd7);
    wait_cycles(200);
    write_register(MAX_WAIT, 32'd3);
    wait_cycles(200);

    // settings read back
    expect_register(partition_address(1, COUNTER_CTRL), (planned[config_id(1, 1)] & ~COUNTER_FIELD_MASK) | (32'd3 << 8),
                    COUNTER_CTRL_MASK, "COUNTER_CTRL");
    expect_register(partition_address(2, KEY_OFFSET0 + 12'd1), 32'h3F_05_31_2F, OFFSET_MASK, "KEY_OFFSET1");
    expect_register(MAX_WAIT, 32'd3, 32'hF, "MAX_WAIT");

    // field values that select no field, with bits above the fields set
    write_register(partition_address(7, LOOKUP_CTRL), (planned[config_id(7, 0)] & ~LOOKUP_FIELD_MASK) | (32'd3 << 8) | 32'hFFFF_FC00);
    write_register(partition_address(7, COUNTER_CTRL), (planned[config_id(7, 1)] & ~COUNTER_FIELD_MASK) | (32'd6 << 8));
    write_register(partition_address(6, COUNTER_CTRL), (planned[config_id(6, 1)] & ~COUNTER_FIELD_MASK) | (32'd7 << 8) | 32'hFFFF_F800);
    write_register(partition_address(5, LOOKUP_CTRL), (planned[config_id(5, 0)] & ~LOOKUP_FIELD_MASK) | (32'd3 << 8));
    wait_cycles(250);
    expect_register(partition_address(7, LOOKUP_CTRL), (planned[config_id(7, 0)] & ~LOOKUP_FIELD_MASK) | (32'd3 << 8),
                    LOOKUP_CTRL_MASK, "LOOKUP_CTRL with no field");
    expect_register(partition_address(6, COUNTER_CTRL), (planned[config_id(6, 1)] & ~COUNTER_FIELD_MASK) | (32'd7 << 8),
                    COUNTER_CTRL_MASK, "COUNTER_CTRL with no field");
    drain(200);
    check_counters(1'b0);
  endtask

  // Directed merge boundary, alignment errors and counter/meter bursts
  task automatic run_merge_cycle();
    start_up();
    configure_all();
    traffic = TRAFFIC_SPARSE;
    sparse_period = 40;
    exact_latency = 1'b1;
    trip_mode = TRIP_TARGET;
    wait_cycles(1000);
    // one stage context with no issue, one issue with no stage context
    for (int p = 0; p < partition_count; p++) begin
      flip_delayed[p][0] = cycle + 20 + 7 * p + ((cycle + 20 + 7 * p - DELAYED_OFFSET - 3 * p) % sparse_period == 0 ? 1 : 0);
      flip_delayed[p][1] = cycle + 100 + sparse_period - ((cycle + 100 - DELAYED_OFFSET - 3 * p) % sparse_period);
    end
    wait_cycles(400);
    trip_mode = TRIP_FIXED;
    drain(150);
    check_counters(1'b1);

    // bursts: four partitions, two cycles each, on counter/meter port 0
    traffic = TRAFFIC_BURST;
    burst_period = 40;
    exact_latency = 1'b0;
    wait_cycles(800);
    drain(150);
    for (int e = LOOKUP_PORTS; e < engine_count; e++) begin
      if (accepted[e] != issued[e]) begin
        fail($sformatf("counter/meter port %0d: %0d requests issued, %0d reached the engine", e - LOOKUP_PORTS, issued[e], accepted[e]));
      end
    end
    if (accepted_stale[LOOKUP_PORTS] == 0) begin
      fail("bursts sent nothing through the stale queue");
    end
    check_counters(1'b1);

    // any write clears a counter
    write_register(partition_address(0, LATE_RETURNS), 32'h1234);
    write_register(partition_address(0, ALIGN_ERRORS), 32'h0);
    write_register(COUNTER_STALE, 32'h0);
    expect_register(partition_address(0, LATE_RETURNS), 32'h0, 32'hFFFF, "LATE_RETURNS after a write");
    expect_register(partition_address(0, ALIGN_ERRORS), 32'h0, 32'hFFFF, "ALIGN_ERRORS after a write");
    expect_register(COUNTER_STALE, 32'h0, 32'hFFFF, "COUNTER_STALE after a write");
    expect_late_returns[0] = 0;
    expect_align[0] = 0;

    // every lookup field with both counter/meter fields inside it, in every partition
    // under traffic, so that each kind writes every byte of every partition
    traffic = TRAFFIC_SCHEDULED;
    exact_latency = 1'b1;
    for (int pair = 0; pair < 6; pair++) begin
      for (int p = 0; p < partition_count; p++) begin
        if (pair % 2 == 0) begin
          write_register(partition_address(p, LOOKUP_CTRL),
                         (planned[config_id(p, 0)] & ~LOOKUP_FIELD_MASK) | (32'(pair / 2) << 8));
        end
        write_register(partition_address(p, COUNTER_CTRL), (planned[config_id(p, 1)] & ~COUNTER_FIELD_MASK) | (32'(pair) << 8));
      end
    end
    wait_cycles(300);
    drain(150);
    // COUNTER_STALE was cleared above, so the top's counters are not compared again
    check_counters(1'b0);
  endtask

  // A full run takes BIST_CYCLES after its start, which fell in cycles first to last
  task automatic wait_bist_done(int first, int last);
    while (mbist_done !== 1'b1) begin
      @(negedge clk);
      if (cycle > last + BIST_CYCLES + BIST_SLACK) begin
        fail($sformatf("BIST started in cycles %0d to %0d not done after %0d cycles", first, last, cycle - first));
        return;
      end
    end
    $display("BIST started in cycles %0d to %0d, mbist_done in cycle %0d", first, last, cycle);
    if (cycle < first + BIST_CYCLES) begin
      fail($sformatf("BIST started in cycles %0d to %0d done after %0d cycles, a full run takes %0d",
                     first, last, cycle - first, BIST_CYCLES));
    end
  endtask

  // mbist_start raised just after a clk edge, so in cycle sampled and first sampled high
  // at the edge that ends it: mbist_done is first high BIST_PIN_LATENCY cycles later
  task automatic bist_by_pin(int sampled);
    while (mbist_done !== 1'b1 && cycle <= sampled + BIST_PIN_LATENCY + BIST_SLACK) begin
      @(negedge clk);
    end
    $display("mbist_start high from cycle %0d, first sampled at the edge ending it, mbist_done high from cycle %0d (%0d cycles)",
             sampled, cycle, cycle - sampled);
    if (cycle - sampled != BIST_PIN_LATENCY) begin
      fail($sformatf("mbist_done high %0d cycles after mbist_start was first sampled high, not %0d",
                     cycle - sampled, BIST_PIN_LATENCY));
    end
  endtask

  // BIST started by register in one partition while the others hold done: the top's
  // mbist_done falls with the start and rises again one full run later
  task automatic bist_by_register(int p);
    int fell;
    int rose;
    fork
      write_register(partition_address(p, MBIST_CTRL), 32'h1);
      begin
        fell = -1;
        rose = -1;
        while (rose < 0 && cycle < max_cycles) begin
          @(negedge clk);
          if (fell < 0 && mbist_done === 1'b0) begin
            fell = cycle;
          end
          if (fell >= 0 && mbist_done === 1'b1) begin
            rose = cycle;
          end
        end
      end
    join
    $display("partition %0d BIST by register: mbist_done low in cycles %0d to %0d", p, fell, rose - 1);
    if (rose - fell != BIST_CYCLES) begin
      fail($sformatf("partition %0d BIST by register: mbist_done low for %0d cycles, a full run takes %0d", p, rose - fell,
                     BIST_CYCLES));
    end
    expect_register(partition_address(p, MBIST_CTRL), 32'h0702, MBIST_READ_MASK,
                    $sformatf("partition %0d MBIST_CTRL after its BIST by register", p));
  endtask

  // Bist mode held over planned cycles, with no run: the mode pin is set by the cycle step
  task automatic bist_windows();
    traffic = TRAFFIC_SPARSE;
    sparse_period = 40;
    exact_latency = 1'b1;
    trip_mode = TRIP_FIXED;
    round_trip = 92;
    wait_cycles(300);
    for (int k = 0; k < partition_count; k++) begin
      // from a cycle with no return or merge read near it, to one between the
      // return of partition k's context and its merge read
      bist_window_from = cycle + 60 - ((cycle + 60) % sparse_period) + 14;
      bist_window_to = bist_window_from + sparse_period + 12 + 3 * k;
      while (cycle < bist_window_to + 20) begin
        @(posedge clk);
      end
    end
    wait_cycles(200);
    bist_window_from = NEVER;
    bist_window_to = NEVER;
    drain(150);
    check_counters(1'b1);
  endtask

  // Bist mode rises a few cycles after a return is on its port and falls before the
  // merge read of its context. The partition judges the return with the mode it sampled
  // MODE_SAMPLING cycles before, so it is written and merged when the mode rises 4 or
  // more cycles after the return, and reported late otherwise. Partition 1's lookup and
  // partition 6's counter/meter access each return 40 cycles after their context.
  task automatic bist_after_return();
    int t;
    traffic = TRAFFIC_DIRECTED;
    exact_latency = 1'b1;
    wait_cycles(20);
    for (int rise = 3; rise <= 7; rise++) begin
      t = cycle + 4;
      directed[t * PARTITIONS + 1] = 2'b01;
      directed[t * PARTITIONS + 6] = 2'b10;
      apply_plan(1, 0, t, t + 40, 0);
      apply_plan(6, 1, t, t + 40, 0);
      bist_window_from = t + 40 + rise;
      bist_window_to = t + 104;
      while (cycle < t + OUTPUT_OFFSET + 2) begin
        @(posedge clk);
      end
    end
    bist_window_from = NEVER;
    bist_window_to = NEVER;
    drain(150);
    check_counters(1'b1);
  endtask

  // Bist mode with no run and back, BIST by pin, by register in each partition, and with a faulty macro
  task automatic run_bist();
    logic [31:0] data;
    int bad_partition;
    int bad_macro;
    int sampled;
    start_up();
    bad_partition = 2 + seed % 5;
    bad_macro = seed % 3;

    // starts outside bist mode do nothing
    configure_all();
    traffic = TRAFFIC_SCHEDULED;
    exact_latency = 1'b1;
    no_late_from = cycle + 1;
    wait_cycles(150);
    mbist_start = 1'b1;
    wait_cycles(5);
    mbist_start = 1'b0;
    for (int p = 0; p < partition_count; p++) begin
      write_register(partition_address(p, MBIST_CTRL), 32'h1);
    end
    expect_register(partition_address(3, MBIST_CTRL), 32'h0, MBIST_READ_MASK, "MBIST_CTRL after a start in func mode");
    if (mbist_done !== 1'b0) begin
      fail("mbist_done set after a start in func mode");
    end
    wait_cycles(150);
    no_late_from = NEVER;

    // bist mode entered and left under traffic without a run or a reset
    bist_windows();
    bist_after_return();

    // BIST mode, entered through a core reset, started by the pin under traffic
    assert_core_reset();
    mbist_mode = 1'b1;
    drops_unknown = 1'b1;
    wait_cycles(10);
    release_core_reset();
    wait_cycles(20);
    configure_ports();
    traffic = TRAFFIC_SCHEDULED;
    exact_latency = 1'b0;
    wait_cycles(200);
    // just after a clk edge
    #(period_ns / 10.0);
    mbist_start = 1'b1;
    sampled = cycle;
    wait_cycles(50);
    mbist_start = 1'b0;
    if (mbist_done !== 1'b0) begin
      fail("mbist_done high while BIST runs");
    end
    expect_register(partition_address(4, MBIST_CTRL), 32'h1, 32'h3, "MBIST_CTRL while running");
    bist_by_pin(sampled);
    if (mbist_fail !== 1'b0) begin
      fail("mbist_fail is 1 after BIST with a good macro model");
    end
    for (int p = 0; p < partition_count; p++) begin
      expect_register(partition_address(p, MBIST_CTRL), 32'h0702, MBIST_READ_MASK, $sformatf("partition %0d MBIST_CTRL after BIST", p));
    end

    // a start by register in each partition in turn
    for (int p = 0; p < partition_count; p++) begin
      bist_by_register(p);
    end
    if (mbist_fail !== 1'b0) begin
      fail("mbist_fail is 1 after BIST by register with a good macro model");
    end
    // no run from here: bist mode clocks the macros for nothing
    macro_baseline();
    // returns in bist mode are neither written nor counted
    drain(150);
    check_counters(1'b0);

    // a faulty macro; a start pin already high when the core leaves reset counts as a rising edge
    assert_core_reset();
    macro_faults::stuck_path = macro_name(bad_partition, bad_macro);
    if (macro_faults::path_of(macro_faults::stuck_path).len() == 0) begin
      fail($sformatf("no single instance named %s for the fault", macro_faults::stuck_path));
    end
    macro_faults::stuck_bit = 17;
    $display("fault planted in %s", macro_faults::stuck_path);
    wait_cycles(10);
    mbist_start = 1'b1;
    release_core_reset();
    wait_cycles(50);
    wait_bist_done(last_release, last_release + 2);
    mbist_start = 1'b0;
    if (mbist_fail !== 1'b1) begin
      fail("mbist_fail is 0 after BIST with a faulty macro model");
    end
    for (int p = 0; p < partition_count; p++) begin
      data = 32'h0702;
      if (p == bad_partition) begin
        data = data | 32'h4 | (32'h10 << bad_macro);
      end
      expect_register(partition_address(p, MBIST_CTRL), data, MBIST_READ_MASK, $sformatf("partition %0d MBIST_CTRL after BIST", p));
    end

    // back to func through a core reset
    assert_core_reset();
    mbist_mode = 1'b0;
    drops_unknown = 1'b0;
    macro_faults::stuck_path = "";
    wait_cycles(10);
    release_core_reset();
    wait_cycles(20);
    macro_baseline();
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      fail("mbist_done or mbist_fail still set after a core reset");
    end
    configure_ports();
    traffic = TRAFFIC_SCHEDULED;
    exact_latency = 1'b1;
    no_late_from = cycle + 1;
    wait_cycles(400);
    drain(150);
    check_counters(1'b1);
  endtask

  // Scan shift with staggered clocks and a random fill
  task automatic run_shift();
    logic [159:0] fill;
    longint edges;
    start_up();
    configure_all();
    traffic = TRAFFIC_SCHEDULED;
    wait_cycles(300);

    // shift mode with the core clocks stopped while returns are on their way to the
    // slot stores, which the scan clocks then carry on in the RTL
    finished = 1'b1;
    clk_run = 1'b0;
    reg_clk_run = 1'b0;
    #(20.0);
    test_mode = 1'b1;
    scan_en = 1'b1;
    edges = macro_faults::all_edges();
    #(20.0);
    scan_run = 1'b1;
    for (int shifts = 0; shifts < 600; shifts++) begin
      @(posedge scan_clk[3]);
      #(1.25);
      for (int w = 0; w < 5; w++) begin
        fill[32 * w +: 32] = $urandom;
      end
      scan_in = fill[SCAN_CHAINS-1:0];
      @(posedge scan_clk[0]);
      #(9.7);
      if (shifts >= 500 && $isunknown(scan_out)) begin
        fail($sformatf("scan_out unknown after %0d shifts", shifts));
      end
      if (shifts >= 500 && $isunknown({mbist_done, mbist_fail, reg_ack})) begin
        fail($sformatf("control outputs unknown after %0d shifts", shifts));
      end
    end
    scan_run = 1'b0;
    #(20.0);
    // the macros see no clock edge in shift mode
    if (macro_faults::all_edges() != edges) begin
      fail($sformatf("%0d macro clock edges in shift mode", macro_faults::all_edges() - edges));
    end

    // back to func: both resets first (shifting leaves the register port's
    // handshake arbitrary too), then the mode pins
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(5.0);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    model_core_reset();
    #(5.0);
    clk_run = 1'b1;
    reg_clk_run = 1'b1;
    @(posedge clk);
    model_core_reset();
    finished = 1'b0;
    repeat (3) @(posedge reg_clk);
    #(2.0);
    reg_rst_n = 1'b1;
    wait_cycles(10);
    release_core_reset();
    wait_cycles(20);
    macro_baseline();

    // contexts pass through unchanged again
    traffic = TRAFFIC_RANDOM;
    wait_cycles(300);
    drain(150);
    check_macro_edges();
  endtask

  // Partitions 0 and 1 may leave reset a cycle early; no result may be late
  task automatic run_reset_skew();
    start_up();
    configure_all();
    traffic = TRAFFIC_SCHEDULED;
    exact_latency = 1'b1;
    wait_cycles(300);
    traffic = TRAFFIC_IDLE;
    wait_cycles(130);
    core_reset(8);
    wait_cycles(130);
    configure_all();
    traffic = TRAFFIC_SCHEDULED;
    no_late_from = cycle + 1;
    wait_cycles(800);
    drain(150);
    check_counters(1'b1);
  endtask

  // ---------------------------------------------------------------- directed corners

  // A return planned for a context: its port cycle and its wait in the return crossbar.
  // Requests not yet at the engine take it on arrival, pending returns at once.
  task automatic apply_plan(int p, int kind, int t, int due, int crossbar_wait);
    int key;
    key = plan_key(p, kind, t);
    plan_due[key] = due;
    plan_wait[key] = crossbar_wait;
    foreach (pending[n]) begin
      if (pending[n].partition == p && (pending[n].engine >= LOOKUP_PORTS) == (kind == 1) && !pending[n].fabricated
          && context_of_tag(p, pending[n].tag, pending[n].origin) == t) begin
        pending[n].due = due;
        pending[n].planned = 1'b1;
        pending[n].planned_wait = crossbar_wait;
      end
    end
  endtask

  // A write whose acknowledge the model has recorded, without waiting for the handshake's end
  task automatic write_without_waiting(logic [15:0] address, logic [31:0] data);
    register_ops.push_back('{write: 1'b1, address: address, data: data});
    register_ops_issued++;
    @(posedge reg_ack);
    @(negedge reg_clk);
    #(1.0);
  endtask

  task automatic set_port(int p, int kind, int port);
    logic [31:0] value;
    value = planned[config_id(p, kind)];
    if (kind == 0) begin
      value[2:1] = 2'(port);
    end else begin
      value[1] = port[0];
    end
    planned[config_id(p, kind)] = value;
    write_register(partition_address(p, (kind == 0) ? LOOKUP_CTRL : COUNTER_CTRL), value);
  endtask

  // Partition p's requests of one kind go to its port A (x) and, after a remap
  // with them in flight, to port B (y). Pairs of returns from both ports reach the
  // partition in one cycle; the port served last waits one cycle, and each pair
  // puts one return at its last on-time cycle. First the old port's results are
  // at stake: B wins twice (A served last), waits once after a lone B return, and A
  // wins. Then the same with the roles swapped, the old port's returns already late.
  task automatic collision_session(int p, int kind, int port_b);
    int x_offset [7] = '{0, 1, 4, 5, 6, 7, 8};
    int y_offset [7] = '{0, 1, 2, 3, 4, 5, 8};
    int x [7];
    int y [7];
    int s;
    int t;
    logic [1:0] bits;
    logic [31:0] value;
    bits = (kind == 0) ? 2'b01 : 2'b10;
    s = cycle + 2;
    for (int n = 0; n < 7; n++) begin
      x[n] = s + x_offset[n];
      directed[x[n] * PARTITIONS + p] = bits;
      // held until planned below
      apply_plan(p, kind, x[n], NEVER, 0);
    end
    while (cycle <= x[6]) begin
      @(posedge clk);
    end
    value = planned[config_id(p, kind)];
    if (kind == 0) begin
      value[2:1] = 2'(port_b);
    end else begin
      value[1] = port_b[0];
    end
    planned[config_id(p, kind)] = value;
    write_without_waiting(partition_address(p, (kind == 0) ? LOOKUP_CTRL : COUNTER_CTRL), value);
    t = cycle + 2;
    if (t + y_offset[3] + REQUEST_LATENCY + 1 > s + 101) begin
      fail($sformatf("collision session of partition %0d: remap acknowledged too late (cycle %0d, contexts from %0d)", p, t, s));
    end
    for (int n = 0; n < 7; n++) begin
      y[n] = t + y_offset[n];
      directed[y[n] * PARTITIONS + p] = bits;
    end
    apply_plan(p, kind, x[0], s + 101, 1);
    apply_plan(p, kind, y[0], s + 101, 0);
    apply_plan(p, kind, x[1], s + 103, 1);
    apply_plan(p, kind, y[1], s + 103, 0);
    apply_plan(p, kind, y[2], s + 105, 0);
    apply_plan(p, kind, x[2], s + 106, 0);
    apply_plan(p, kind, y[3], s + 106, 1);
    apply_plan(p, kind, x[3], t + 105, 0);
    apply_plan(p, kind, y[4], t + 105, 1);
    apply_plan(p, kind, x[4], t + 107, 0);
    apply_plan(p, kind, y[5], t + 107, 1);
    apply_plan(p, kind, x[5], t + 109, 0);
    apply_plan(p, kind, x[6], t + 110, 1);
    apply_plan(p, kind, y[6], t + 110, 0);
    // the next session's returns stay clear of these
    while (cycle < y[6] + 12) begin
      @(posedge clk);
    end
  endtask

  // Counter/meter port 0 keeps its request credits: eight requests, one every other
  // cycle so that none waits, use up the block's, and twelve more expire within a
  // few cycles, well before any reaches 20, so exactly eight move to the stale queue
  // and four find it full. The eight then pass 20 cycles there and are dropped.
  task automatic stale_full_scenario();
    logic [31:0] stale [2];
    logic [31:0] drops [2];
    logic [31:0] full [2];
    int s;
    for (int p = 0; p < 4; p++) begin
      set_port(p, 1, 0);
    end
    wait_cycles(20);
    read_register(COUNTER_STALE, stale[0]);
    read_register(COUNTER_STALE_DROPS, drops[0]);
    read_register(COUNTER_FULL_DROPS, full[0]);
    stall_from[LOOKUP_PORTS] = cycle;
    stall_to[LOOKUP_PORTS] = NEVER;
    s = cycle + 2;
    for (int n = 0; n < CREDITS; n++) begin
      directed[(s + 2 * n) * PARTITIONS + n % 4] = 2'b10;
    end
    wait_cycles(40);
    if (engine_block_credits[LOOKUP_PORTS] != 0) begin
      fail($sformatf("counter/meter port 0 still holds %0d request credits", engine_block_credits[LOOKUP_PORTS]));
    end
    s = cycle + 2;
    for (int n = 0; n < 3; n++) begin
      for (int p = 0; p < 4; p++) begin
        directed[(s + n) * PARTITIONS + p] = 2'b10;
      end
    end
    wait_cycles(80);
    stall_to[LOOKUP_PORTS] = cycle;
    wait_cycles(150);
    read_register(COUNTER_STALE, stale[1]);
    read_register(COUNTER_STALE_DROPS, drops[1]);
    read_register(COUNTER_FULL_DROPS, full[1]);
    $display("stale queue full: COUNTER_STALE0 +%0d, COUNTER_STALE_DROPS0 +%0d, COUNTER_FULL_DROPS0 +%0d",
             stale[1][15:0] - stale[0][15:0], drops[1][15:0] - drops[0][15:0], full[1][15:0] - full[0][15:0]);
    if (stale[1][15:0] - stale[0][15:0] != 16'd8 || drops[1][15:0] - drops[0][15:0] != 16'd12
        || full[1][15:0] != full[0][15:0]) begin
      fail($sformatf("stale queue full: COUNTER_STALE0 +%0d, COUNTER_STALE_DROPS0 +%0d, COUNTER_FULL_DROPS0 +%0d; expected +8, +12, +0",
                     stale[1][15:0] - stale[0][15:0], drops[1][15:0] - drops[0][15:0], full[1][15:0] - full[0][15:0]));
    end
  endtask

  // MAX_WAIT 15 and every lookup port holding its request credits: partitions 2i and
  // 2i+1 use up port i's with four requests each, then send 5 and 6 within six
  // cycles. Each queue holds four, the rest find it full, and the four age out.
  task automatic lookup_full_scenario();
    logic [31:0] age [2][LOOKUP_PORTS];
    logic [31:0] full [2][LOOKUP_PORTS];
    int s;
    write_register(MAX_WAIT, 32'd15);
    for (int p = 0; p < partition_count; p++) begin
      set_port(p, 0, p / 2);
    end
    wait_cycles(20);
    for (int i = 0; i < lookup_port_count; i++) begin
      read_register(LOOKUP_AGE_DROPS + 16'(i), age[0][i]);
      read_register(LOOKUP_FULL_DROPS + 16'(i), full[0][i]);
      stall_from[i] = cycle;
      stall_to[i] = NEVER;
    end
    s = cycle + 2;
    for (int n = 0; n < 4; n++) begin
      for (int p = 0; p < partition_count; p++) begin
        directed[(s + n) * PARTITIONS + p] = 2'b01;
      end
    end
    wait_cycles(40);
    s = cycle + 2;
    for (int p = 0; p < partition_count; p++) begin
      if (engine_block_credits[p / 2] != 0) begin
        fail($sformatf("lookup port %0d still holds %0d request credits", p / 2, engine_block_credits[p / 2]));
      end
      for (int n = 0; n < 5 + p % 2; n++) begin
        directed[(s + n) * PARTITIONS + p] = 2'b01;
      end
    end
    wait_cycles(60);
    for (int i = 0; i < lookup_port_count; i++) begin
      stall_to[i] = cycle;
    end
    wait_cycles(150);
    for (int i = 0; i < lookup_port_count; i++) begin
      read_register(LOOKUP_AGE_DROPS + 16'(i), age[1][i]);
      read_register(LOOKUP_FULL_DROPS + 16'(i), full[1][i]);
      if (full[1][i][15:0] - full[0][i][15:0] != 16'd3 || age[1][i][15:0] - age[0][i][15:0] != 16'd8) begin
        fail($sformatf("lookup queues full: LOOKUP_FULL_DROPS%0d +%0d, LOOKUP_AGE_DROPS%0d +%0d; expected +3 and +8", i,
                       full[1][i][15:0] - full[0][i][15:0], i, age[1][i][15:0] - age[0][i][15:0]));
      end
    end
    write_register(MAX_WAIT, 32'd3);
  endtask

  // An alignment error in every partition in every cycle until the counters
  // saturate, with the unmapped writes meanwhile: ALIGN_ERRORS climbs unbroken and
  // reaches and holds 0xFFFF, the other registers keep their values, and a write clears it.
  task automatic saturation_and_writes();
    int from;
    $display("saturation: alignment errors in every cycle from cycle %0d", cycle);
    flood_delayed = 1'b1;
    from = cycle;
    unmapped_write_sweep();
    while (cycle < from + 65536 + 10) begin
      @(posedge clk);
    end
    for (int p = 0; p < partition_count; p++) begin
      expect_register(partition_address(p, ALIGN_ERRORS), 32'hFFFF, 32'hFFFF_FFFF, $sformatf("partition %0d ALIGN_ERRORS saturated", p));
    end
    wait_cycles(100);
    flood_delayed = 1'b0;
    wait_cycles(10);
    for (int p = 0; p < partition_count; p++) begin
      expect_register(partition_address(p, ALIGN_ERRORS), 32'hFFFF, 32'hFFFF_FFFF, $sformatf("partition %0d ALIGN_ERRORS held", p));
      expect_counter(partition_address(p, ALIGN_ERRORS), expect_align[p], 0, $sformatf("partition %0d ALIGN_ERRORS", p));
    end
    for (int p = 0; p < partition_count; p++) begin
      write_register(partition_address(p, ALIGN_ERRORS), 32'h0000_1234);
      expect_align[p] = 0;
      expect_register(partition_address(p, ALIGN_ERRORS), 32'h0, 32'hFFFF_FFFF, $sformatf("partition %0d ALIGN_ERRORS after a write", p));
    end
  endtask

  // A return whose age at partition p is about 50, for a cycle in which p had no context
  task automatic send_stray(int e, int p);
    return_t entry;
    int t;
    t = cycle + RETURN_TO_PARTITION - 50;
    if (!count_known[p] || h_cycle[p][t % HISTORY] != t || h_valid[p][t % HISTORY]) begin
      fail($sformatf("no idle cycle of partition %0d to aim a stray return at", p));
      return;
    end
    entry.due = cycle;
    entry.partition = p;
    entry.tag = (t - count_offset[p]) & (HISTORY - 1);
    entry.origin = cycle;
    entry.data = {4{32'h5354_5259}};
    if (e >= LOOKUP_PORTS) begin
      entry.data[127:64] = '0;
    end
    entry.fabricated = 1'b1;
    entry.planned = 1'b0;
    entry.planned_wait = 0;
    entry.no_credit = 1'b0;
    entry.engine = e;
    pending.push_front(entry);
    pending_count[e]++;
  endtask

  // Any write clears one counter of partition 0 and leaves the others as they
  // were. The runs before leave late returns and late contexts there, and a
  // stray return of each kind is added.
  task automatic counter_clear_writes();
    logic [11:0] counter_word [5] = '{LATE_RETURNS, STRAY_RETURNS, LOOKUP_LATE, COUNTER_LATE, ALIGN_ERRORS};
    string counter_name [5] = '{"LATE_RETURNS", "STRAY_RETURNS", "LOOKUP_LATE", "COUNTER_LATE", "ALIGN_ERRORS"};
    logic [31:0] write_data [4] = '{32'hFFFF_FFFF, 32'h0000_0001, 32'h0000_1234, 32'h8000_0000};
    logic [31:0] initial_value [5];
    logic [31:0] value;
    $display("counter clears: partition 0 from cycle %0d", cycle);
    send_stray(0, 0);
    send_stray(LOOKUP_PORTS, 0);
    wait_cycles(20);
    expect_counter(partition_address(0, STRAY_RETURNS), expect_stray_returns[0], return_tolerance[0],
                   "partition 0 STRAY_RETURNS after two stray returns");
    for (int k = 0; k < 5; k++) begin
      read_register(partition_address(0, counter_word[k]), initial_value[k]);
    end
    for (int k = 0; k < 4; k++) begin
      if (initial_value[k][15:0] == 16'h0) begin
        fail($sformatf("partition 0 %s is 0 before its clear, so the clear shows nothing", counter_name[k]));
      end
    end
    for (int k = 0; k < 4; k++) begin
      write_register(partition_address(0, counter_word[k]), write_data[k]);
      for (int n = 0; n < 5; n++) begin
        read_register(partition_address(0, counter_word[n]), value);
        if (n <= k && value != 32'h0) begin
          fail($sformatf("partition 0 %s reads %08x after a write of %08x to %s, expected 0", counter_name[n], value,
                         write_data[k], counter_name[k]));
        end
        if (n > k && value != initial_value[n]) begin
          fail($sformatf("partition 0 %s reads %08x after a write to %s, expected %08x as before", counter_name[n], value,
                         counter_name[k], initial_value[n]));
        end
      end
    end
    expect_late_returns[0] = 0;
    expect_stray_returns[0] = 0;
    return_tolerance[0] = 0;
    seen_lookup_late[0] = 0;
    seen_counter_late[0] = 0;
  endtask

  // MAX_WAIT 0 and lookup port 0 holding its request credits: every partition sends
  // a lookup to port 0 in every cycle. After the block's eight credits are used, each
  // request is dropped at its queue head once it has waited a cycle, so no queue fills
  // and LOOKUP_AGE_DROPS0 climbs by eight a cycle until it saturates at 0xFFFF and holds.
  task automatic top_counter_saturation();
    logic [1:0] old_port [PARTITIONS];
    logic [31:0] age [2];
    logic [31:0] full [2];
    int lost;
    for (int p = 0; p < partition_count; p++) begin
      old_port[p] = planned[config_id(p, 0)][2:1];
      set_port(p, 0, 0);
    end
    write_register(MAX_WAIT, 32'd0);
    wait_cycles(20);
    read_register(LOOKUP_AGE_DROPS, age[0]);
    read_register(LOOKUP_FULL_DROPS, full[0]);
    $display("age drop saturation: lookups to port 0 from cycle %0d, LOOKUP_AGE_DROPS0 %0d, LOOKUP_FULL_DROPS0 %0d", cycle,
             age[0][15:0], full[0][15:0]);
    stall_from[0] = cycle;
    stall_to[0] = NEVER;
    traffic = TRAFFIC_LOOKUPS;
    // 200 cycles of drops past the count that saturates
    while (issued[0] - accepted[0] - int'(full[0][15:0]) < 65535 + 200 * PARTITIONS) begin
      @(posedge clk);
    end
    traffic = TRAFFIC_DIRECTED;
    wait_cycles(40);
    lost = issued[0] - accepted[0];
    read_register(LOOKUP_AGE_DROPS, age[1]);
    read_register(LOOKUP_FULL_DROPS, full[1]);
    $display("age drop saturation: %0d lookups for port 0 lost since reset, LOOKUP_AGE_DROPS0 %0d, LOOKUP_FULL_DROPS0 %0d", lost,
             age[1][15:0], full[1][15:0]);
    if (age[1] != 32'h0000_FFFF || full[1] != full[0]) begin
      fail($sformatf("%0d lookups for port 0 dropped for age, none for a full queue: LOOKUP_AGE_DROPS0 reads %08x, expected 0000ffff, LOOKUP_FULL_DROPS0 %08x, expected %08x",
                     lost - int'(full[0][15:0]), age[1], full[1], full[0]));
    end
    stall_to[0] = cycle;
    write_register(LOOKUP_AGE_DROPS, 32'h0000_FFFF);
    expect_register(LOOKUP_AGE_DROPS, 32'h0, 32'hFFFF_FFFF, "LOOKUP_AGE_DROPS0 after a write");
    expect_register(LOOKUP_FULL_DROPS, full[0], 32'hFFFF_FFFF, "LOOKUP_FULL_DROPS0 after a write to LOOKUP_AGE_DROPS0");
    issued[0] = accepted[0] + int'(full[0][15:0]);
    write_register(MAX_WAIT, 32'd3);
    for (int p = 0; p < partition_count; p++) begin
      set_port(p, 0, int'(old_port[p]));
    end
  endtask

  task automatic run_directed();
    start_up();
    // Return buffers full before they can free an entry. The interface gives only
    // the first credit pulse (cycle k+16); the bench takes the first freed entry
    // as two cycles before it, and the ninth return reaches its buffer in k+12.
    for (int e = 0; e < engine_count; e++) begin
      engine_delay[e] = 2;
    end
    overfill_after_reset = 1'b1;
    core_reset(10);
    wait_cycles(40);
    overfill_after_reset = 1'b0;
    configure_ports();
    traffic = TRAFFIC_SPARSE;
    sparse_period = 40;
    exact_latency = 1'b1;
    wait_cycles(300);
    traffic = TRAFFIC_DIRECTED;
    wait_cycles(150);
    // the eight returns sent with credits are delivered, all late, the ninth lost
    for (int p = 0; p < partition_count; p++) begin
      if (expect_late_returns[p] != ((p < ENGINES) ? CREDITS : 0)) begin
        fail($sformatf("partition %0d: the model counts %0d late returns from the full return buffer, not %0d", p,
                       expect_late_returns[p], (p < ENGINES) ? CREDITS : 0));
      end
      expect_counter(partition_address(p, LATE_RETURNS), expect_late_returns[p], 0, $sformatf("partition %0d LATE_RETURNS after full return buffers", p));
    end

    // collisions after remaps, each partition and kind
    allow_collisions = 1'b1;
    for (int kind = 0; kind < 2; kind++) begin
      for (int p = 0; p < partition_count; p++) begin
        collision_session(p, kind, (kind == 0) ? (p / 2 + 1 + p % 3) % LOOKUP_PORTS : 1 - p / 4);
      end
    end
    wait_cycles(150);
    allow_collisions = 1'b0;
    if (planned_sent != 2 * PARTITIONS * 14) begin
      fail($sformatf("%0d planned returns sent, not %0d", planned_sent, 2 * PARTITIONS * 14));
    end

    // duplicates for stray returns
    traffic = TRAFFIC_SPARSE;
    duplicate_percent = 30;
    wait_cycles(200);
    duplicate_percent = 0;
    drain(150);
    traffic = TRAFFIC_DIRECTED;
    exact_latency = 1'b0;
    stale_full_scenario();
    lookup_full_scenario();
    drain(50);
    check_counters(1'b1);
    counter_clear_writes();
    top_counter_saturation();
    drain(50);
    check_counters(1'b1);
    traffic = TRAFFIC_IDLE;
    saturation_and_writes();
    check_counters(1'b1);
  endtask

  function automatic string macro_instance(int macro);
    case (macro)
      0: return "store.lookup_low.macro";
      1: return "store.lookup_high.macro";
      default: return "store.counter.macro";
    endcase
  endfunction

  // ---------------------------------------------------------------- main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    for (int p = 0; p < partition_count; p++) begin
      ctx_in_valid[p] = 1'b0;
      ctx_in_data[p] = '0;
      ctx_delayed_valid[p] = 1'b0;
      ctx_delayed_data[p] = '0;
      flip_delayed[p][0] = -1;
      flip_delayed[p][1] = -1;
    end
    for (int e = 0; e < engine_count; e++) begin
      stall_from[e] = NEVER;
      stall_to[e] = NEVER;
      credit_delay[e] = 1;
      taken_total[e] = 0;
    end
    for (int e = 0; e < lookup_port_count; e++) begin
      lookup_req_credit[e] = 1'b0;
      lookup_rsp_valid[e] = 1'b0;
      lookup_rsp_tag[e] = '0;
      lookup_rsp_data[e] = '0;
    end
    for (int e = 0; e < counter_port_count; e++) begin
      counter_req_credit[e] = 1'b0;
      counter_rsp_valid[e] = 1'b0;
      counter_rsp_tag[e] = '0;
      counter_rsp_data[e] = '0;
    end
    for (int id = 0; id < CONFIG_IDS; id++) begin
      cfg_count[id] = 0;
      cfg_base[id] = config_reset_value(id);
    end
    for (int p = 0; p < partition_count; p++) begin
      for (int i = 0; i < HISTORY; i++) begin
        h_cycle[p][i] = -1;
        d_cycle[p][i] = -1;
      end
    end
    model_core_reset();
    $display("test %s seed %0d clock period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": begin max_cycles = 20000; run_workload(); end
      "contention": begin max_cycles = 20000; run_contention(); end
      "slow_engines": begin max_cycles = 20000; run_slow_engines(); end
      "credit_stall": begin max_cycles = 40000; run_credit_stall(); end
      "core_reset": begin max_cycles = 30000; run_core_reset(); end
      "reg_reset": begin max_cycles = 120000; run_reg_reset(); end
      "reset_phases": begin max_cycles = 40000; run_reset_phases(); end
      "config_change": begin max_cycles = 20000; run_config_change(); end
      "merge_cycle": begin max_cycles = 40000; run_merge_cycle(); end
      "bist": begin max_cycles = 50000; run_bist(); end
      "shift": begin max_cycles = 20000; run_shift(); end
      "reset_skew": begin max_cycles = 20000; run_reset_skew(); end
      "directed": begin max_cycles = 200000; run_directed(); end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finished = 1'b1;
    if (access_count == 0) begin
      $display("register accesses timed 0");
    end else begin
      $display("register accesses timed %0d, reg_ack at rising reg_clk edges %0d to %0d after reg_req, %0d outside %0d to %0d",
               access_count, access_first_seen, access_last_seen, access_bad, ACCESS_EDGE_FIRST, ACCESS_EDGE_LAST);
    end
    $display("test %s ended in cycle %0d with %0d errors", test_name, cycle, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
