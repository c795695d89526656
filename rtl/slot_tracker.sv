// Slot tracker
//
// Each slot keeps five bits (issued, lookup and counter/meter requested, lookup and
// counter/meter returned), and all five are rewritten one cycle after the slot's count
// comes round, valid context or not. A return is judged one cycle after its port
// register, by its age for late and by its slot's bits for stray, and only a return
// that is on time, requested and not yet seen is written. We read the bits for the
// merge one cycle ahead of the slot store, so that they can gate its read.
module slot_tracker
  import eap_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 mbist_mode,
  input  logic [TAG_BITS-1:0]  count,
  input  logic                 issue_valid,
  input  logic                 issue_lookup,
  input  logic                 issue_counter,
  input  logic [SLOT_BITS-1:0] issue_slot,
  input  logic                 lookup_rsp_valid,
  input  logic [TAG_BITS-1:0]  lookup_rsp_tag,
  input  logic                 counter_rsp_valid,
  input  logic [TAG_BITS-1:0]  counter_rsp_tag,
  output logic                 lookup_write,
  output logic [SLOT_BITS-1:0] lookup_write_slot,
  output logic                 counter_write,
  output logic [SLOT_BITS-1:0] counter_write_slot,
  output logic                 late_lookup,
  output logic                 late_counter,
  output logic                 stray_lookup,
  output logic                 stray_counter,
  output logic                 lookup_read,
  output logic                 counter_read,
  output logic [SLOT_BITS-1:0] read_slot,
  input  logic                 ctx_delayed_valid,
  input  logic [1:0]           ctx_delayed_request,
  input  logic                 lookup_enable,
  input  logic                 counter_enable,
  output logic [3:0]           merge_status,
  output logic                 merge_lookup,
  output logic                 merge_counter,
  output logic                 align_error
);

  // Ages are measured in the cycle after the port register, so one higher
  localparam logic [TAG_BITS-1:0] FIRST_DIFFERENCE = TAG_BITS'(RETURN_MIN_AGE + 1);
  localparam logic [TAG_BITS-1:0] LAST_DIFFERENCE = TAG_BITS'(RETURN_MAX_AGE + 1);
  localparam logic [SLOT_BITS-1:0] TRACKER_READ_RESET = SLOT_BITS'(SLOTS - (MERGE_READ_AGE - 1) % SLOTS);
  localparam logic [TAG_BITS-1:0] LAST_UNCHECKED = TAG_BITS'(DELAYED_OFFSET - 1);

  logic [SLOTS-1:0] issued;
  logic [SLOTS-1:0] lookup_requested;
  logic [SLOTS-1:0] counter_requested;
  logic [SLOTS-1:0] lookup_returned;
  logic [SLOTS-1:0] counter_returned;

  // Return registers
  logic lookup_valid_q;
  logic [TAG_BITS-1:0] lookup_tag_q;
  logic counter_valid_q;
  logic [TAG_BITS-1:0] counter_tag_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid_q <= 1'b0;
      counter_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= lookup_rsp_valid;
      counter_valid_q <= counter_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_tag_q <= lookup_rsp_tag;
    counter_tag_q <= counter_rsp_tag;
  end

  // Return judgement
  logic [TAG_BITS-1:0] lookup_age;
  logic [TAG_BITS-1:0] counter_age;
  logic lookup_on_time;
  logic counter_on_time;
  logic [SLOT_BITS-1:0] lookup_slot;
  logic [SLOT_BITS-1:0] counter_slot;
  logic lookup_accept;
  logic counter_accept;
  logic lookup_expected;
  logic counter_expected;

  assign lookup_age = count - lookup_tag_q;
  assign counter_age = count - counter_tag_q;
  assign lookup_on_time = (lookup_age >= FIRST_DIFFERENCE) && (lookup_age <= LAST_DIFFERENCE);
  assign counter_on_time = (counter_age >= FIRST_DIFFERENCE) && (counter_age <= LAST_DIFFERENCE);
  assign lookup_slot = lookup_tag_q[SLOT_BITS-1:0];
  assign counter_slot = counter_tag_q[SLOT_BITS-1:0];
  assign lookup_accept = lookup_valid_q & lookup_on_time & ~mbist_mode;
  assign counter_accept = counter_valid_q & counter_on_time & ~mbist_mode;
  assign lookup_expected = lookup_requested[lookup_slot] & ~lookup_returned[lookup_slot];
  assign counter_expected = counter_requested[counter_slot] & ~counter_returned[counter_slot];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_write <= 1'b0;
      counter_write <= 1'b0;
      late_lookup <= 1'b0;
      late_counter <= 1'b0;
      stray_lookup <= 1'b0;
      stray_counter <= 1'b0;
    end else begin
      lookup_write <= lookup_accept & lookup_expected;
      counter_write <= counter_accept & counter_expected;
      late_lookup <= lookup_valid_q & ~lookup_on_time & ~mbist_mode;
      late_counter <= counter_valid_q & ~counter_on_time & ~mbist_mode;
      stray_lookup <= lookup_accept & ~lookup_expected;
      stray_counter <= counter_accept & ~counter_expected;
    end
  end

  always_ff @(posedge clk) begin
    lookup_write_slot <= lookup_slot;
    counter_write_slot <= counter_slot;
  end

  // Slot bits, rewritten when the count comes round. The requested bits gate the
  // return judgement and the slot store reads from the first cycle, so they are reset.
  // Issued bits are read only for checked contexts, whose slots were rewritten after
  // the reset, so they need none.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_requested <= '0;
      counter_requested <= '0;
    end else begin
      lookup_requested[issue_slot] <= issue_lookup;
      counter_requested[issue_slot] <= issue_counter;
    end
  end

  always_ff @(posedge clk) begin
    issued[issue_slot] <= issue_valid;
  end

  // Returned bits are used only together with a requested bit, so they need no reset.
  // The rewrite comes last and wins, although no on-time return can meet it.
  always_ff @(posedge clk) begin
    if (lookup_accept) begin
      lookup_returned[lookup_slot] <= 1'b1;
    end
    if (counter_accept) begin
      counter_returned[counter_slot] <= 1'b1;
    end
    lookup_returned[issue_slot] <= 1'b0;
    counter_returned[issue_slot] <= 1'b0;
  end

  // Merge read, one cycle ahead of the slot store
  logic [SLOT_BITS-1:0] tracker_slot;
  logic read_issued;
  logic read_lookup_requested;
  logic read_lookup_returned;
  logic read_counter_requested;
  logic read_counter_returned;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tracker_slot <= TRACKER_READ_RESET;
      read_lookup_requested <= 1'b0;
      read_counter_requested <= 1'b0;
    end else begin
      tracker_slot <= tracker_slot + 1'b1;
      read_lookup_requested <= lookup_requested[tracker_slot];
      read_counter_requested <= counter_requested[tracker_slot];
    end
  end

  // Read only together with a requested bit or for a checked context
  always_ff @(posedge clk) begin
    read_slot <= tracker_slot;
    read_issued <= issued[tracker_slot];
    read_lookup_returned <= lookup_returned[tracker_slot];
    read_counter_returned <= counter_returned[tracker_slot];
  end

  // Slot store read enables, gated by need
  logic lookup_hit;
  logic counter_hit;

  assign lookup_hit = read_lookup_requested & read_lookup_returned & ~mbist_mode;
  assign counter_hit = read_counter_requested & read_counter_returned & ~mbist_mode;
  assign lookup_read = lookup_hit;
  assign counter_read = counter_hit;

  // Held for the status cycle
  logic status_issued;
  logic status_lookup_late;
  logic status_counter_late;
  logic status_lookup_hit;
  logic status_counter_hit;

  // Read only for checked contexts
  always_ff @(posedge clk) begin
    status_issued <= read_issued;
    status_lookup_late <= read_lookup_requested & ~lookup_hit;
    status_counter_late <= read_counter_requested & ~counter_hit;
    status_lookup_hit <= lookup_hit;
    status_counter_hit <= counter_hit;
  end

  // Contexts sent before the reset come back unchecked
  logic checked;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checked <= 1'b0;
    end else if (count == LAST_UNCHECKED) begin
      checked <= 1'b1;
    end
  end

  // Status as the context comes back
  logic [3:0] status_next;
  logic lookup_merge_next;
  logic counter_merge_next;
  logic align_next;

  always_comb begin
    status_next = 4'd0;
    lookup_merge_next = 1'b0;
    counter_merge_next = 1'b0;
    align_next = 1'b0;
    if (!checked) begin
      status_next[3] = ctx_delayed_valid;
      status_next[1] = ctx_delayed_valid & ctx_delayed_request[1] & counter_enable;
      status_next[0] = ctx_delayed_valid & ctx_delayed_request[0] & lookup_enable;
    end else if (ctx_delayed_valid != status_issued) begin
      status_next[2] = ctx_delayed_valid;
      align_next = 1'b1;
    end else if (ctx_delayed_valid) begin
      status_next[1] = status_counter_late;
      status_next[0] = status_lookup_late;
      lookup_merge_next = status_lookup_hit;
      counter_merge_next = status_counter_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_status <= 4'd0;
      merge_lookup <= 1'b0;
      merge_counter <= 1'b0;
      align_error <= 1'b0;
    end else begin
      merge_status <= status_next;
      merge_lookup <= lookup_merge_next;
      merge_counter <= counter_merge_next;
      align_error <= align_next;
    end
  end

endmodule
