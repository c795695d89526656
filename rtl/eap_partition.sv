// One stage's engine access point
module eap_partition
  import eap_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ctx_in_valid,
  input  logic [CONTEXT_BITS-1:0]      ctx_in_data,
  input  logic                         ctx_delayed_valid,
  input  logic [CONTEXT_BITS-1:0]      ctx_delayed_data,
  output logic                         ctx_out_valid,
  output logic [CONTEXT_BITS-1:0]      ctx_out_data,
  output logic [STATUS_BITS-1:0]       ctx_out_status,
  output logic                         lookup_req_valid,
  output logic [1:0]                   lookup_req_port,
  output logic [TAG_BITS-1:0]          lookup_req_tag,
  output logic [KEY_BITS-1:0]          lookup_req_key,
  output logic                         counter_req_valid,
  output logic                         counter_req_port,
  output logic [TAG_BITS-1:0]          counter_req_tag,
  output logic [INDEX_BITS-1:0]        counter_req_index,
  input  logic                         lookup_rsp_valid,
  input  logic [TAG_BITS-1:0]          lookup_rsp_tag,
  input  logic [LOOKUP_DATA_BITS-1:0]  lookup_rsp_data,
  input  logic                         counter_rsp_valid,
  input  logic [TAG_BITS-1:0]          counter_rsp_tag,
  input  logic [COUNTER_DATA_BITS-1:0] counter_rsp_data,
  input  logic                         cfg_req,
  input  logic                         cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]     cfg_addr,
  input  logic [DATA_BITS-1:0]         cfg_wdata,
  output logic                         cfg_ack,
  output logic [DATA_BITS-1:0]         cfg_rdata,
  input  logic                         test_mode,
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_SEGMENTS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_SEGMENTS-1:0]     scan_out,
  input  logic                         mbist_mode,
  input  logic                         mbist_start,
  output logic                         mbist_done,
  output logic                         mbist_fail
);

  // Scan chains are stitched in the layout flow, which replaces these ties
  assign scan_out = '0;

  // Reset
  logic reset_n;

  reset_sync reset_synchronizer (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(reset_n)
  );

  // BIST mode. The pin's path is timed over ten cycles and may be caught while
  // it changes, so it passes two registers, and every register behind them sees
  // one value in one cycle: the return judgement, the merge read and the BIST
  // take it from bist_mode. The slot store's write port follows it one cycle
  // later, with the judgement whose write it carries.
  logic mode_sample;
  logic bist_mode;
  logic bist_write_mode;

  always_ff @(posedge clk) begin
    mode_sample <= mbist_mode;
    bist_mode <= mode_sample;
    bist_write_mode <= bist_mode;
  end

  // Registers
  logic lookup_enable;
  logic [1:0] lookup_port;
  logic [1:0] lookup_field;
  logic counter_enable;
  logic counter_port;
  logic [2:0] counter_field;
  logic [6*KEY_BYTES-1:0] offsets;
  logic start_write;
  logic bist_running;
  logic bist_done;
  logic [2:0] bist_fail;
  logic late_lookup;
  logic late_counter;
  logic stray_lookup;
  logic stray_counter;
  logic align_error;

  partition_registers registers (
    .clk             (clk),
    .reset_n           (reset_n),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .lookup_enable   (lookup_enable),
    .lookup_port     (lookup_port),
    .lookup_field    (lookup_field),
    .counter_enable  (counter_enable),
    .counter_port    (counter_port),
    .counter_field   (counter_field),
    .offsets         (offsets),
    .start_write     (start_write),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .late_lookup     (late_lookup),
    .late_counter    (late_counter),
    .stray_lookup    (stray_lookup),
    .stray_counter   (stray_counter),
    .align_error     (align_error),
    .lookup_late_out (ctx_out_status[0]),
    .counter_late_out(ctx_out_status[1])
  );

  // Requests
  logic [TAG_BITS-1:0] count;
  logic issue_valid;
  logic issue_lookup;
  logic issue_counter;
  logic [SLOT_BITS-1:0] issue_slot;
  logic lookup_keep;
  logic counter_keep;

  request_issuer issuer (
    .clk              (clk),
    .reset_n            (reset_n),
    .ctx_in_valid     (ctx_in_valid),
    .ctx_in_request   (ctx_in_data[1:0]),
    .lookup_enable    (lookup_enable),
    .lookup_port      (lookup_port),
    .counter_enable   (counter_enable),
    .counter_port     (counter_port),
    .count            (count),
    .issue_valid      (issue_valid),
    .issue_lookup     (issue_lookup),
    .issue_counter    (issue_counter),
    .issue_slot       (issue_slot),
    .lookup_keep      (lookup_keep),
    .counter_keep     (counter_keep),
    .lookup_req_valid (lookup_req_valid),
    .lookup_req_port  (lookup_req_port),
    .lookup_req_tag   (lookup_req_tag),
    .counter_req_valid(counter_req_valid),
    .counter_req_port (counter_req_port),
    .counter_req_tag  (counter_req_tag)
  );

  key_extractor extractor (
    .clk          (clk),
    .reset_n        (reset_n),
    .ctx_in_data  (ctx_in_data),
    .offsets      (offsets),
    .lookup_keep  (lookup_keep),
    .counter_keep (counter_keep),
    .lookup_key   (lookup_req_key),
    .counter_index(counter_req_index)
  );

  // Slot tracking
  logic lookup_write;
  logic [SLOT_BITS-1:0] lookup_write_slot;
  logic counter_write;
  logic [SLOT_BITS-1:0] counter_write_slot;
  logic lookup_read;
  logic counter_read;
  logic [SLOT_BITS-1:0] read_slot;
  logic [3:0] merge_status;
  logic merge_lookup;
  logic merge_counter;

  slot_tracker tracker (
    .clk                (clk),
    .reset_n              (reset_n),
    .mbist_mode         (bist_mode),
    .count              (count),
    .issue_valid        (issue_valid),
    .issue_lookup       (issue_lookup),
    .issue_counter      (issue_counter),
    .issue_slot         (issue_slot),
    .lookup_rsp_valid   (lookup_rsp_valid),
    .lookup_rsp_tag     (lookup_rsp_tag),
    .counter_rsp_valid  (counter_rsp_valid),
    .counter_rsp_tag    (counter_rsp_tag),
    .lookup_write       (lookup_write),
    .lookup_write_slot  (lookup_write_slot),
    .counter_write      (counter_write),
    .counter_write_slot (counter_write_slot),
    .late_lookup        (late_lookup),
    .late_counter       (late_counter),
    .stray_lookup       (stray_lookup),
    .stray_counter      (stray_counter),
    .lookup_read        (lookup_read),
    .counter_read       (counter_read),
    .read_slot          (read_slot),
    .ctx_delayed_valid  (ctx_delayed_valid),
    .ctx_delayed_request(ctx_delayed_data[1:0]),
    .lookup_enable      (lookup_enable),
    .counter_enable     (counter_enable),
    .merge_status       (merge_status),
    .merge_lookup       (merge_lookup),
    .merge_counter      (merge_counter),
    .align_error        (align_error)
  );

  // Slot store and its BIST
  logic bist_read;
  logic [SLOT_BITS-1:0] bist_read_address;
  logic bist_write;
  logic [SLOT_BITS-1:0] bist_write_address;
  logic [COUNTER_DATA_BITS-1:0] bist_write_data;
  logic [LOOKUP_DATA_BITS-1:0] lookup_result;
  logic [COUNTER_DATA_BITS-1:0] counter_result;

  slot_store store (
    .clk               (clk),
    .scan_en           (scan_en),
    .mbist_mode        (bist_mode),
    .mbist_write_mode  (bist_write_mode),
    .lookup_rsp_data   (lookup_rsp_data),
    .counter_rsp_data  (counter_rsp_data),
    .lookup_write      (lookup_write),
    .lookup_write_slot (lookup_write_slot),
    .counter_write     (counter_write),
    .counter_write_slot(counter_write_slot),
    .lookup_read       (lookup_read),
    .counter_read      (counter_read),
    .read_slot         (read_slot),
    .bist_read         (bist_read),
    .bist_read_address (bist_read_address),
    .bist_write        (bist_write),
    .bist_write_address(bist_write_address),
    .bist_write_data   (bist_write_data),
    .lookup_result     (lookup_result),
    .counter_result    (counter_result)
  );

  mbist_controller bist (
    .clk               (clk),
    .reset_n             (reset_n),
    .mbist_mode        (bist_mode),
    .mbist_start       (mbist_start),
    .start_write       (start_write),
    .bist_read         (bist_read),
    .bist_read_address (bist_read_address),
    .bist_write        (bist_write),
    .bist_write_address(bist_write_address),
    .bist_write_data   (bist_write_data),
    .lookup_result     (lookup_result),
    .counter_result    (counter_result),
    .running           (bist_running),
    .done              (bist_done),
    .fail              (bist_fail),
    .done_pin          (mbist_done),
    .fail_pin          (mbist_fail)
  );

  // Merge
  result_merger merger (
    .clk              (clk),
    .reset_n            (reset_n),
    .ctx_delayed_valid(ctx_delayed_valid),
    .ctx_delayed_data (ctx_delayed_data),
    .merge_status     (merge_status),
    .merge_lookup     (merge_lookup),
    .merge_counter    (merge_counter),
    .lookup_result    (lookup_result),
    .counter_result   (counter_result),
    .lookup_field     (lookup_field),
    .counter_field    (counter_field),
    .ctx_out_valid    (ctx_out_valid),
    .ctx_out_data     (ctx_out_data),
    .ctx_out_status   (ctx_out_status)
  );

endmodule
