// Request crossbar from the partitions to the engine ports.
// Each partition has a lookup and a counter/meter queue at mid-spine, and each
// engine port picks round-robin among the fresh queue heads that name it while
// it holds a request credit. A head that is not granted in the cycle in which
// its wait reaches MAX_WAIT is dropped (lookup) or moved to its port's stale
// queue (counter/meter) at the end of that cycle, one move per port and cycle;
// the stale queue sends only in a cycle when no fresh head wants the port. A counter/meter
// request whose wait since it entered its partition queue exceeds STALE_LIMIT
// is dropped at either queue head, so that its result can never come back late
// enough to alias a newer context.
module request_crossbar
  import eap_pkg::*;
#(
  localparam int LOOKUP_PORT_BITS = $clog2(LOOKUP_PORTS),
  localparam int COUNTER_PORT_BITS = $clog2(COUNTER_PORTS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic grant_enable,

  // partition requests
  input  logic [PARTITIONS-1:0]                        lookup_req_valid,
  input  logic [PARTITIONS-1:0][LOOKUP_PORT_BITS-1:0]  lookup_req_port,
  input  logic [PARTITIONS-1:0][TAG_BITS-1:0]          lookup_req_tag,
  input  logic [PARTITIONS-1:0][KEY_BITS-1:0]          lookup_req_key,
  input  logic [PARTITIONS-1:0]                        counter_req_valid,
  input  logic [PARTITIONS-1:0][COUNTER_PORT_BITS-1:0] counter_req_port,
  input  logic [PARTITIONS-1:0][TAG_BITS-1:0]          counter_req_tag,
  input  logic [PARTITIONS-1:0][INDEX_BITS-1:0]        counter_req_index,

  // engine ports
  output logic [LOOKUP_PORTS-1:0]                      lookup_port_valid,
  output logic [LOOKUP_PORTS-1:0][PORT_TAG_BITS-1:0]   lookup_port_tag,
  output logic [LOOKUP_PORTS-1:0][KEY_BITS-1:0]        lookup_port_key,
  input  logic [LOOKUP_PORTS-1:0]                      lookup_port_credit,
  output logic [COUNTER_PORTS-1:0]                     counter_port_valid,
  output logic [COUNTER_PORTS-1:0][PORT_TAG_BITS-1:0]  counter_port_tag,
  output logic [COUNTER_PORTS-1:0][INDEX_BITS-1:0]     counter_port_index,
  input  logic [COUNTER_PORTS-1:0]                     counter_port_credit,

  // top registers
  input  logic                                         cfg_req,
  input  logic                                         cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]                     cfg_addr,
  // only MAX_WAIT takes write data
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DATA_BITS-1:0]                         cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                         cfg_ack,
  output logic [DATA_BITS-1:0]                         cfg_rdata
);

  // Stamps measure waits up to STALE_LIMIT + 1 without wrapping.
  localparam int TIME_BITS = $clog2(STALE_LIMIT + 2);
  localparam int WAIT_BITS = 4;
  localparam int FRESH = 0;
  localparam int LIVE = 1;
  localparam int CREDIT_BITS = $clog2(CREDIT_DEPTH + 1);
  localparam int LOOKUP_ENTRY_BITS = LOOKUP_PORT_BITS + TAG_BITS + KEY_BITS;
  localparam int COUNTER_ENTRY_BITS = COUNTER_PORT_BITS + TAG_BITS + INDEX_BITS;
  localparam int STALE_ENTRY_BITS = PORT_TAG_BITS + INDEX_BITS;
  localparam int DROP_COUNT_BITS = 16;

  // drop counters, in address order
  localparam int LOOKUP_AGE_BASE = 0;
  localparam int LOOKUP_FULL_BASE = LOOKUP_AGE_BASE + LOOKUP_PORTS;
  localparam int COUNTER_STALE_BASE = LOOKUP_FULL_BASE + LOOKUP_PORTS;
  localparam int STALE_DROP_BASE = COUNTER_STALE_BASE + COUNTER_PORTS;
  localparam int COUNTER_FULL_BASE = STALE_DROP_BASE + COUNTER_PORTS;
  localparam int DROP_COUNTERS = COUNTER_FULL_BASE + COUNTER_PORTS;
  localparam logic [CFG_ADDR_BITS-1:0] MAX_WAIT_ADDRESS = 'h000;
  localparam logic [CFG_ADDR_BITS-1:0] DROP_COUNT_ADDRESS = 'h010;

  logic [TIME_BITS-1:0] time_now;
  logic [TIME_BITS-1:0] stamp_next;
  logic [WAIT_BITS-1:0] max_wait;

  assign stamp_next = time_now + 1'b1;

  // top cycle count for wait stamps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + 1'b1;
    end
  end

  // spine registers above the partitions
  logic [PARTITIONS-1:0]                        lookup_spine_valid;
  logic [PARTITIONS-1:0][LOOKUP_PORT_BITS-1:0]  lookup_spine_port;
  logic [PARTITIONS-1:0][TAG_BITS-1:0]          lookup_spine_tag;
  logic [PARTITIONS-1:0][KEY_BITS-1:0]          lookup_spine_key;
  logic [PARTITIONS-1:0]                        counter_spine_valid;
  logic [PARTITIONS-1:0][COUNTER_PORT_BITS-1:0] counter_spine_port;
  logic [PARTITIONS-1:0][TAG_BITS-1:0]          counter_spine_tag;
  logic [PARTITIONS-1:0][INDEX_BITS-1:0]        counter_spine_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_spine_valid <= '0;
      counter_spine_valid <= '0;
    end else begin
      lookup_spine_valid <= lookup_req_valid;
      counter_spine_valid <= counter_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_spine_port <= lookup_req_port;
    lookup_spine_tag <= lookup_req_tag;
    lookup_spine_key <= lookup_req_key;
    counter_spine_port <= counter_req_port;
    counter_spine_tag <= counter_req_tag;
    counter_spine_index <= counter_req_index;
  end

  // partition queues
  logic [PARTITIONS-1:0]                         lookup_full;
  logic [PARTITIONS-1:0]                         lookup_head_valid;
  logic [PARTITIONS-1:0]                         lookup_head_fresh;
  logic [PARTITIONS-1:0]                         lookup_fresh_next;
  // lookups need no stamp outside the queue
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PARTITIONS-1:0][TIME_BITS-1:0]          lookup_head_stamp;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PARTITIONS-1:0][LOOKUP_ENTRY_BITS-1:0]  lookup_head;
  logic [PARTITIONS-1:0][LOOKUP_PORT_BITS-1:0]   lookup_head_port;
  logic [PARTITIONS-1:0][TAG_BITS-1:0]           lookup_head_tag;
  logic [PARTITIONS-1:0][KEY_BITS-1:0]           lookup_head_key;
  logic [PARTITIONS-1:0]                         lookup_pop;
  logic [PARTITIONS-1:0]                         counter_full;
  logic [PARTITIONS-1:0]                         counter_head_valid;
  logic [PARTITIONS-1:0]                         counter_head_fresh;
  logic [PARTITIONS-1:0]                         counter_head_live;
  logic [PARTITIONS-1:0][1:0]                    counter_within_next;
  logic [PARTITIONS-1:0][TIME_BITS-1:0]          counter_head_stamp;
  logic [PARTITIONS-1:0][COUNTER_ENTRY_BITS-1:0] counter_head;
  logic [PARTITIONS-1:0][COUNTER_PORT_BITS-1:0]  counter_head_port;
  logic [PARTITIONS-1:0][TAG_BITS-1:0]           counter_head_tag;
  logic [PARTITIONS-1:0][INDEX_BITS-1:0]         counter_head_index;
  logic [PARTITIONS-1:0]                         counter_pop;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_queue
    request_queue #(
      .WIDTH    (LOOKUP_ENTRY_BITS),
      .DEPTH    (QUEUE_DEPTH),
      .TIME_BITS(TIME_BITS),
      .LIMITS   (1)
    ) u_lookup_queue (
      .clk             (clk),
      .rst_n           (rst_n),
      .time_now        (time_now),
      .limit           (TIME_BITS'(max_wait)),
      .push            (lookup_spine_valid[p]),
      .push_data       ({lookup_spine_port[p], lookup_spine_tag[p], lookup_spine_key[p]}),
      .push_stamp      (stamp_next),
      .push_within     (1'b1),
      .push_stays      (max_wait != '0),
      .pop             (lookup_pop[p]),
      .full            (lookup_full[p]),
      .head_valid      (lookup_head_valid[p]),
      .head_within     (lookup_head_fresh[p]),
      .head_stays      (lookup_fresh_next[p]),
      .head_stamp      (lookup_head_stamp[p]),
      .head_data       (lookup_head[p])
    );

    request_queue #(
      .WIDTH    (COUNTER_ENTRY_BITS),
      .DEPTH    (QUEUE_DEPTH),
      .TIME_BITS(TIME_BITS),
      .LIMITS   (2)
    ) u_counter_queue (
      .clk             (clk),
      .rst_n           (rst_n),
      .time_now        (time_now),
      .limit           ({TIME_BITS'(STALE_LIMIT), TIME_BITS'(max_wait)}),
      .push            (counter_spine_valid[p]),
      .push_data       ({counter_spine_port[p], counter_spine_tag[p], counter_spine_index[p]}),
      .push_stamp      (stamp_next),
      .push_within     (2'b11),
      .push_stays      ({1'b1, max_wait != '0}),
      .pop             (counter_pop[p]),
      .full            (counter_full[p]),
      .head_valid      (counter_head_valid[p]),
      .head_within     ({counter_head_live[p], counter_head_fresh[p]}),
      .head_stays      (counter_within_next[p]),
      .head_stamp      (counter_head_stamp[p]),
      .head_data       (counter_head[p])
    );

    assign lookup_head_port[p] = lookup_head[p][LOOKUP_ENTRY_BITS-1 -: LOOKUP_PORT_BITS];
    assign lookup_head_tag[p] = lookup_head[p][KEY_BITS +: TAG_BITS];
    assign lookup_head_key[p] = lookup_head[p][KEY_BITS-1:0];
    assign counter_head_port[p] = counter_head[p][COUNTER_ENTRY_BITS-1 -: COUNTER_PORT_BITS];
    assign counter_head_tag[p] = counter_head[p][INDEX_BITS +: TAG_BITS];
    assign counter_head_index[p] = counter_head[p][INDEX_BITS-1:0];
  end

  // request credits
  logic [LOOKUP_PORTS-1:0]                    lookup_credit_pulse;
  logic [LOOKUP_PORTS-1:0][CREDIT_BITS-1:0]   lookup_credit;
  logic [LOOKUP_PORTS-1:0]                    lookup_ready;
  logic [COUNTER_PORTS-1:0]                   counter_credit_pulse;
  logic [COUNTER_PORTS-1:0][CREDIT_BITS-1:0]  counter_credit;
  logic [COUNTER_PORTS-1:0]                   counter_ready;
  logic [LOOKUP_PORTS-1:0]                    lookup_select_valid;
  logic [COUNTER_PORTS-1:0]                   counter_select_valid;

  for (genvar i = 0; i < LOOKUP_PORTS; i++) begin : g_lookup_ready
    assign lookup_ready[i] = grant_enable & (lookup_credit[i] != '0);
  end

  for (genvar j = 0; j < COUNTER_PORTS; j++) begin : g_counter_ready
    assign counter_ready[j] = grant_enable & (counter_credit[j] != '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_credit_pulse <= '0;
      counter_credit_pulse <= '0;
    end else begin
      lookup_credit_pulse <= lookup_port_credit;
      counter_credit_pulse <= counter_port_credit;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LOOKUP_PORTS; i++) begin
      if (!rst_n) begin
        lookup_credit[i] <= CREDIT_BITS'(CREDIT_DEPTH);
      end else begin
        lookup_credit[i] <= lookup_credit[i] + CREDIT_BITS'(lookup_credit_pulse[i]) - CREDIT_BITS'(lookup_select_valid[i]);
      end
    end
    for (int j = 0; j < COUNTER_PORTS; j++) begin
      if (!rst_n) begin
        counter_credit[j] <= CREDIT_BITS'(CREDIT_DEPTH);
      end else begin
        counter_credit[j] <= counter_credit[j] + CREDIT_BITS'(counter_credit_pulse[j]) - CREDIT_BITS'(counter_select_valid[j]);
      end
    end
  end

  // lookup arbitration
  logic [LOOKUP_PORTS-1:0][PARTITIONS-1:0]  lookup_request;
  logic [LOOKUP_PORTS-1:0][PARTITIONS-1:0]  lookup_grant;
  logic [LOOKUP_PORTS-1:0][PARTITIONS-1:0]  lookup_age_drop;
  logic [LOOKUP_PORTS-1:0][PARTITIONS-1:0]  lookup_full_drop;
  logic [PARTITIONS-1:0]                    lookup_expired;
  logic [PARTITIONS-1:0]                    lookup_granted;

  // A head leaves ungranted at the end of its last cycle within MAX_WAIT.
  assign lookup_expired = lookup_head_valid & ~lookup_fresh_next & ~lookup_granted;

  for (genvar i = 0; i < LOOKUP_PORTS; i++) begin : g_lookup_port
    for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
      logic named;
      assign named = lookup_head_port[p] == LOOKUP_PORT_BITS'(i);
      assign lookup_request[i][p] = lookup_ready[i] & lookup_head_valid[p] & lookup_head_fresh[p] & named;
      assign lookup_age_drop[i][p] = lookup_expired[p] & named;
      assign lookup_full_drop[i][p] = lookup_spine_valid[p] & lookup_full[p] & ~lookup_pop[p] & (lookup_spine_port[p] == LOOKUP_PORT_BITS'(i));
    end

    round_robin_arbiter #(
      .REQUESTERS(PARTITIONS)
    ) u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(lookup_request[i]),
      .grant  (lookup_grant[i])
    );
  end

  always_comb begin
    lookup_granted = '0;
    for (int i = 0; i < LOOKUP_PORTS; i++) begin
      lookup_granted = lookup_granted | lookup_grant[i];
    end
  end

  assign lookup_pop = lookup_granted | lookup_expired;

  // counter/meter arbitration and stale queues
  logic [COUNTER_PORTS-1:0][PARTITIONS-1:0]       counter_request;
  logic [COUNTER_PORTS-1:0][PARTITIONS-1:0]       counter_grant;
  logic [COUNTER_PORTS-1:0][PARTITIONS-1:0]       counter_expired;
  logic [COUNTER_PORTS-1:0][PARTITIONS-1:0]       counter_expiry_grant;
  logic [COUNTER_PORTS-1:0][PARTITIONS-1:0]       counter_overdue_drop;
  logic [PARTITIONS-1:0]                          counter_overdue;
  logic [COUNTER_PORTS-1:0][PARTITIONS-1:0]       counter_full_drop;
  logic [PARTITIONS-1:0]                          counter_granted;
  logic [COUNTER_PORTS-1:0]                       stale_full;
  logic [COUNTER_PORTS-1:0]                       stale_move;
  logic [COUNTER_PORTS-1:0]                       stale_drop;
  logic [COUNTER_PORTS-1:0]                       stale_send;
  logic [COUNTER_PORTS-1:0]                       stale_pop;
  logic [COUNTER_PORTS-1:0]                       stale_overdue;
  logic [COUNTER_PORTS-1:0]                       stale_head_valid;
  logic [COUNTER_PORTS-1:0]                       stale_head_live;
  logic [COUNTER_PORTS-1:0][STALE_ENTRY_BITS-1:0] stale_push_entry;
  logic [COUNTER_PORTS-1:0][TIME_BITS-1:0]        stale_push_stamp;
  logic [COUNTER_PORTS-1:0]                       stale_push_live;
  logic [COUNTER_PORTS-1:0][STALE_ENTRY_BITS-1:0] stale_head;
  // the stale queue keeps the stamp only for its own wait
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COUNTER_PORTS-1:0]                       stale_live_next;
  logic [COUNTER_PORTS-1:0][TIME_BITS-1:0]        stale_head_stamp;
  /* verilator lint_on UNUSEDSIGNAL */

  // An overdue head leaves at once, without waiting for the expiry arbiter.
  assign counter_overdue = counter_head_valid & ~counter_head_live;

  for (genvar j = 0; j < COUNTER_PORTS; j++) begin : g_counter_port
    for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
      logic named;
      assign named = counter_head_port[p] == COUNTER_PORT_BITS'(j);
      assign counter_request[j][p] = counter_ready[j] & counter_head_valid[p] & counter_head_fresh[p] & named;
      // an ungranted head in its last cycle within MAX_WAIT, or one still waiting to move
      assign counter_expired[j][p] = counter_head_valid[p] & ~counter_within_next[p][FRESH] & counter_head_live[p] & named & ~counter_grant[j][p];
      assign counter_overdue_drop[j][p] = counter_overdue[p] & named;
      assign counter_full_drop[j][p] = counter_spine_valid[p] & counter_full[p] & ~counter_pop[p] & (counter_spine_port[p] == COUNTER_PORT_BITS'(j));
    end

    round_robin_arbiter #(
      .REQUESTERS(PARTITIONS)
    ) u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(counter_request[j]),
      .grant  (counter_grant[j])
    );

    // one expired head per cycle leaves for the stale queue
    round_robin_arbiter #(
      .REQUESTERS(PARTITIONS)
    ) u_expiry_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(counter_expired[j]),
      .grant  (counter_expiry_grant[j])
    );

    // a full stale queue takes a move in a cycle in which its head leaves
    assign stale_move[j] = |counter_expiry_grant[j] & (~stale_full[j] | stale_pop[j]);
    assign stale_drop[j] = |counter_expiry_grant[j] & stale_full[j] & ~stale_pop[j];
    assign stale_send[j] = counter_ready[j] & stale_head_valid[j] & stale_head_live[j] & ~|counter_request[j];
    assign stale_overdue[j] = stale_head_valid[j] & ~stale_head_live[j];
    assign stale_pop[j] = stale_send[j] | stale_overdue[j];

    // A moved request keeps its original stamp and next cycle's flag.
    request_queue #(
      .WIDTH    (STALE_ENTRY_BITS),
      .DEPTH    (STALE_DEPTH),
      .TIME_BITS(TIME_BITS),
      .LIMITS   (1)
    ) u_stale_queue (
      .clk             (clk),
      .rst_n           (rst_n),
      .time_now        (time_now),
      .limit           (TIME_BITS'(STALE_LIMIT)),
      .push            (stale_move[j]),
      .push_data       (stale_push_entry[j]),
      .push_stamp      (stale_push_stamp[j]),
      .push_within     (stale_push_live[j]),
      .push_stays      (1'b0),
      .pop             (stale_pop[j]),
      .full            (stale_full[j]),
      .head_valid      (stale_head_valid[j]),
      .head_within     (stale_head_live[j]),
      .head_stays      (stale_live_next[j]),
      .head_stamp      (stale_head_stamp[j]),
      .head_data       (stale_head[j])
    );
  end

  always_comb begin
    counter_granted = '0;
    for (int j = 0; j < COUNTER_PORTS; j++) begin
      counter_granted = counter_granted | counter_grant[j] | counter_expiry_grant[j];
    end
  end

  assign counter_pop = counter_granted | counter_overdue;

  // expired head into the stale queue
  always_comb begin
    for (int j = 0; j < COUNTER_PORTS; j++) begin
      stale_push_entry[j] = '0;
      stale_push_stamp[j] = '0;
      stale_push_live[j] = 1'b0;
      for (int p = 0; p < PARTITIONS; p++) begin
        stale_push_entry[j] = stale_push_entry[j] | ({STALE_ENTRY_BITS{counter_expiry_grant[j][p]}} & {PARTITION_BITS'(p), counter_head_tag[p], counter_head_index[p]});
        stale_push_stamp[j] = stale_push_stamp[j] | ({TIME_BITS{counter_expiry_grant[j][p]}} & counter_head_stamp[p]);
        stale_push_live[j] = stale_push_live[j] | (counter_expiry_grant[j][p] & counter_within_next[p][LIVE]);
      end
    end
  end

  // granted heads onto the ports
  logic [LOOKUP_PORTS-1:0][PORT_TAG_BITS-1:0]  lookup_select_tag;
  logic [LOOKUP_PORTS-1:0][KEY_BITS-1:0]       lookup_select_key;
  logic [COUNTER_PORTS-1:0][PORT_TAG_BITS-1:0] counter_select_tag;
  logic [COUNTER_PORTS-1:0][INDEX_BITS-1:0]    counter_select_index;

  always_comb begin
    for (int i = 0; i < LOOKUP_PORTS; i++) begin
      lookup_select_valid[i] = |lookup_grant[i];
      lookup_select_tag[i] = '0;
      lookup_select_key[i] = '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        lookup_select_tag[i] = lookup_select_tag[i] | ({PORT_TAG_BITS{lookup_grant[i][p]}} & {PARTITION_BITS'(p), lookup_head_tag[p]});
        lookup_select_key[i] = lookup_select_key[i] | ({KEY_BITS{lookup_grant[i][p]}} & lookup_head_key[p]);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < COUNTER_PORTS; j++) begin
      counter_select_valid[j] = |counter_grant[j] | stale_send[j];
      counter_select_tag[j] = {PORT_TAG_BITS{stale_send[j]}} & stale_head[j][STALE_ENTRY_BITS-1 -: PORT_TAG_BITS];
      counter_select_index[j] = {INDEX_BITS{stale_send[j]}} & stale_head[j][INDEX_BITS-1:0];
      for (int p = 0; p < PARTITIONS; p++) begin
        counter_select_tag[j] = counter_select_tag[j] | ({PORT_TAG_BITS{counter_grant[j][p]}} & {PARTITION_BITS'(p), counter_head_tag[p]});
        counter_select_index[j] = counter_select_index[j] | ({INDEX_BITS{counter_grant[j][p]}} & counter_head_index[p]);
      end
    end
  end

  // Arbiter registers sit at mid-spine and port registers at the pins. The
  // arbiter stage needs no data reset because nothing is granted during reset,
  // but a grant made just before reset is cleared at the pins, so every engine
  // output is zero from the first edge in reset.
  logic [LOOKUP_PORTS-1:0]                     lookup_arbiter_valid;
  logic [LOOKUP_PORTS-1:0][PORT_TAG_BITS-1:0]  lookup_arbiter_tag;
  logic [LOOKUP_PORTS-1:0][KEY_BITS-1:0]       lookup_arbiter_key;
  logic [COUNTER_PORTS-1:0]                    counter_arbiter_valid;
  logic [COUNTER_PORTS-1:0][PORT_TAG_BITS-1:0] counter_arbiter_tag;
  logic [COUNTER_PORTS-1:0][INDEX_BITS-1:0]    counter_arbiter_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_arbiter_valid <= '0;
      counter_arbiter_valid <= '0;
      lookup_port_valid <= '0;
      lookup_port_tag <= '0;
      lookup_port_key <= '0;
      counter_port_valid <= '0;
      counter_port_tag <= '0;
      counter_port_index <= '0;
    end else begin
      lookup_arbiter_valid <= lookup_select_valid;
      counter_arbiter_valid <= counter_select_valid;
      lookup_port_valid <= lookup_arbiter_valid;
      lookup_port_tag <= lookup_arbiter_tag;
      lookup_port_key <= lookup_arbiter_key;
      counter_port_valid <= counter_arbiter_valid;
      counter_port_tag <= counter_arbiter_tag;
      counter_port_index <= counter_arbiter_index;
    end
  end

  always_ff @(posedge clk) begin
    lookup_arbiter_tag <= lookup_select_tag;
    lookup_arbiter_key <= lookup_select_key;
    counter_arbiter_tag <= counter_select_tag;
    counter_arbiter_index <= counter_select_index;
  end

  // drop counters
  logic [DROP_COUNTERS-1:0][DROP_COUNT_BITS-1:0] drop_count;
  logic [DROP_COUNTERS-1:0]                      drop_clear;

  for (genvar i = 0; i < LOOKUP_PORTS; i++) begin : g_lookup_count
    event_counter #(
      .EVENTS(PARTITIONS),
      .WIDTH (DROP_COUNT_BITS)
    ) u_age_drops (
      .clk   (clk),
      .rst_n (rst_n),
      .events(lookup_age_drop[i]),
      .clear (drop_clear[LOOKUP_AGE_BASE + i]),
      .count (drop_count[LOOKUP_AGE_BASE + i])
    );

    event_counter #(
      .EVENTS(PARTITIONS),
      .WIDTH (DROP_COUNT_BITS)
    ) u_full_drops (
      .clk   (clk),
      .rst_n (rst_n),
      .events(lookup_full_drop[i]),
      .clear (drop_clear[LOOKUP_FULL_BASE + i]),
      .count (drop_count[LOOKUP_FULL_BASE + i])
    );
  end

  for (genvar j = 0; j < COUNTER_PORTS; j++) begin : g_counter_count
    event_counter #(
      .EVENTS(1),
      .WIDTH (DROP_COUNT_BITS)
    ) u_stale_moves (
      .clk   (clk),
      .rst_n (rst_n),
      .events(stale_move[j]),
      .clear (drop_clear[COUNTER_STALE_BASE + j]),
      .count (drop_count[COUNTER_STALE_BASE + j])
    );

    event_counter #(
      .EVENTS(PARTITIONS + 2),
      .WIDTH (DROP_COUNT_BITS)
    ) u_stale_drops (
      .clk   (clk),
      .rst_n (rst_n),
      .events({counter_overdue_drop[j], stale_drop[j], stale_overdue[j]}),
      .clear (drop_clear[STALE_DROP_BASE + j]),
      .count (drop_count[STALE_DROP_BASE + j])
    );

    event_counter #(
      .EVENTS(PARTITIONS),
      .WIDTH (DROP_COUNT_BITS)
    ) u_full_drops (
      .clk   (clk),
      .rst_n (rst_n),
      .events(counter_full_drop[j]),
      .clear (drop_clear[COUNTER_FULL_BASE + j]),
      .count (drop_count[COUNTER_FULL_BASE + j])
    );
  end

  // top registers
  logic                       drop_window;
  logic                       write_access;
  logic [DROP_COUNT_BITS-1:0] read_data;
  logic [DROP_COUNT_BITS-1:0] read_value;

  assign drop_window = cfg_addr[CFG_ADDR_BITS-1:4] == DROP_COUNT_ADDRESS[CFG_ADDR_BITS-1:4];
  assign write_access = cfg_req & cfg_write;

  for (genvar n = 0; n < DROP_COUNTERS; n++) begin : g_clear
    assign drop_clear[n] = write_access & drop_window & (cfg_addr[3:0] == 4'(n));
  end

  always_comb begin
    read_data = '0;
    if (cfg_addr == MAX_WAIT_ADDRESS) begin
      read_data = DROP_COUNT_BITS'(max_wait);
    end
    for (int n = 0; n < DROP_COUNTERS; n++) begin
      if (drop_window && cfg_addr[3:0] == 4'(n)) begin
        read_data = drop_count[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_wait <= WAIT_BITS'(MAX_WAIT_RESET);
      cfg_ack <= 1'b0;
      read_value <= '0;
    end else begin
      if (write_access && cfg_addr == MAX_WAIT_ADDRESS) begin
        max_wait <= cfg_wdata[WAIT_BITS-1:0];
      end
      cfg_ack <= cfg_req;
      read_value <= {DROP_COUNT_BITS{cfg_req & ~cfg_write}} & read_data;
    end
  end

  // no top register is wider than 16 bits
  assign cfg_rdata = DATA_BITS'(read_value);

endmodule
