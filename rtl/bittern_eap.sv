// Top level of Bittern-EAP
module bittern_eap
  import eap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // register port
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [DATA_BITS-1:0] reg_wdata,
  output logic reg_ack,
  output logic [DATA_BITS-1:0] reg_rdata,

  // context ports of partition 0
  input  logic ctx0_in_valid,
  input  logic [CONTEXT_BITS-1:0] ctx0_in_data,
  input  logic ctx0_delayed_valid,
  input  logic [CONTEXT_BITS-1:0] ctx0_delayed_data,
  output logic ctx0_out_valid,
  output logic [CONTEXT_BITS-1:0] ctx0_out_data,
  output logic [STATUS_BITS-1:0] ctx0_out_status,

  // context ports of partition 1
  input  logic ctx1_in_valid,
  input  logic [CONTEXT_BITS-1:0] ctx1_in_data,
  input  logic ctx1_delayed_valid,
  input  logic [CONTEXT_BITS-1:0] ctx1_delayed_data,
  output logic ctx1_out_valid,
  output logic [CONTEXT_BITS-1:0] ctx1_out_data,
  output logic [STATUS_BITS-1:0] ctx1_out_status,

  // context ports of partition 2
  input  logic ctx2_in_valid,
  input  logic [CONTEXT_BITS-1:0] ctx2_in_data,
  input  logic ctx2_delayed_valid,
  input  logic [CONTEXT_BITS-1:0] ctx2_delayed_data,
  output logic ctx2_out_valid,
  output logic [CONTEXT_BITS-1:0] ctx2_out_data,
  output logic [STATUS_BITS-1:0] ctx2_out_status,

  // context ports of partition 3
  input  logic ctx3_in_valid,
  input  logic [CONTEXT_BITS-1:0] ctx3_in_data,
  input  logic ctx3_delayed_valid,
  input  logic [CONTEXT_BITS-1:0] ctx3_delayed_data,
  output logic ctx3_out_valid,
  output logic [CONTEXT_BITS-1:0] ctx3_out_data,
  output logic [STATUS_BITS-1:0] ctx3_out_status,

  // context ports of partition 4
  input  logic ctx4_in_valid,
  input  logic [CONTEXT_BITS-1:0] ctx4_in_data,
  input  logic ctx4_delayed_valid,
  input  logic [CONTEXT_BITS-1:0] ctx4_delayed_data,
  output logic ctx4_out_valid,
  output logic [CONTEXT_BITS-1:0] ctx4_out_data,
  output logic [STATUS_BITS-1:0] ctx4_out_status,

  // context ports of partition 5
  input  logic ctx5_in_valid,
  input  logic [CONTEXT_BITS-1:0] ctx5_in_data,
  input  logic ctx5_delayed_valid,
  input  logic [CONTEXT_BITS-1:0] ctx5_delayed_data,
  output logic ctx5_out_valid,
  output logic [CONTEXT_BITS-1:0] ctx5_out_data,
  output logic [STATUS_BITS-1:0] ctx5_out_status,

  // context ports of partition 6
  input  logic ctx6_in_valid,
  input  logic [CONTEXT_BITS-1:0] ctx6_in_data,
  input  logic ctx6_delayed_valid,
  input  logic [CONTEXT_BITS-1:0] ctx6_delayed_data,
  output logic ctx6_out_valid,
  output logic [CONTEXT_BITS-1:0] ctx6_out_data,
  output logic [STATUS_BITS-1:0] ctx6_out_status,

  // context ports of partition 7
  input  logic ctx7_in_valid,
  input  logic [CONTEXT_BITS-1:0] ctx7_in_data,
  input  logic ctx7_delayed_valid,
  input  logic [CONTEXT_BITS-1:0] ctx7_delayed_data,
  output logic ctx7_out_valid,
  output logic [CONTEXT_BITS-1:0] ctx7_out_data,
  output logic [STATUS_BITS-1:0] ctx7_out_status,

  // lookup port 0
  output logic lookup0_req_valid,
  output logic [PORT_TAG_BITS-1:0] lookup0_req_tag,
  output logic [KEY_BITS-1:0] lookup0_req_key,
  input  logic lookup0_req_credit,
  input  logic lookup0_rsp_valid,
  input  logic [PORT_TAG_BITS-1:0] lookup0_rsp_tag,
  input  logic [LOOKUP_DATA_BITS-1:0] lookup0_rsp_data,
  output logic lookup0_rsp_credit,

  // lookup port 1
  output logic lookup1_req_valid,
  output logic [PORT_TAG_BITS-1:0] lookup1_req_tag,
  output logic [KEY_BITS-1:0] lookup1_req_key,
  input  logic lookup1_req_credit,
  input  logic lookup1_rsp_valid,
  input  logic [PORT_TAG_BITS-1:0] lookup1_rsp_tag,
  input  logic [LOOKUP_DATA_BITS-1:0] lookup1_rsp_data,
  output logic lookup1_rsp_credit,

  // lookup port 2
  output logic lookup2_req_valid,
  output logic [PORT_TAG_BITS-1:0] lookup2_req_tag,
  output logic [KEY_BITS-1:0] lookup2_req_key,
  input  logic lookup2_req_credit,
  input  logic lookup2_rsp_valid,
  input  logic [PORT_TAG_BITS-1:0] lookup2_rsp_tag,
  input  logic [LOOKUP_DATA_BITS-1:0] lookup2_rsp_data,
  output logic lookup2_rsp_credit,

  // lookup port 3
  output logic lookup3_req_valid,
  output logic [PORT_TAG_BITS-1:0] lookup3_req_tag,
  output logic [KEY_BITS-1:0] lookup3_req_key,
  input  logic lookup3_req_credit,
  input  logic lookup3_rsp_valid,
  input  logic [PORT_TAG_BITS-1:0] lookup3_rsp_tag,
  input  logic [LOOKUP_DATA_BITS-1:0] lookup3_rsp_data,
  output logic lookup3_rsp_credit,

  // counter/meter port 0
  output logic counter0_req_valid,
  output logic [PORT_TAG_BITS-1:0] counter0_req_tag,
  output logic [INDEX_BITS-1:0] counter0_req_index,
  input  logic counter0_req_credit,
  input  logic counter0_rsp_valid,
  input  logic [PORT_TAG_BITS-1:0] counter0_rsp_tag,
  input  logic [COUNTER_DATA_BITS-1:0] counter0_rsp_data,
  output logic counter0_rsp_credit,

  // counter/meter port 1
  output logic counter1_req_valid,
  output logic [PORT_TAG_BITS-1:0] counter1_req_tag,
  output logic [INDEX_BITS-1:0] counter1_req_index,
  input  logic counter1_req_credit,
  input  logic counter1_rsp_valid,
  input  logic [PORT_TAG_BITS-1:0] counter1_rsp_tag,
  input  logic [COUNTER_DATA_BITS-1:0] counter1_rsp_data,
  output logic counter1_rsp_credit,

  // test and BIST
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_clk0,
  input  logic scan_clk1,
  input  logic scan_clk2,
  input  logic scan_clk3,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic mbist_mode,
  input  logic mbist_start,
  output logic mbist_done,
  output logic mbist_fail
);

  localparam int GROUPS = PARTITIONS / 2;
  localparam int LOOKUP_PORT_BITS = $clog2(LOOKUP_PORTS);
  localparam int COUNTER_PORT_BITS = $clog2(COUNTER_PORTS);

  // clocks and core reset
  logic [GROUPS-1:0] group_clk;
  logic reg_domain_clk;
  logic core_clk;
  // The synchronizer wrappers clear on the core reset asynchronously, and
  // every other flop takes it synchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic grant_enable;
  logic access_enable;

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  link_timer u_link_timer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .grant_enable (grant_enable),
    .access_enable(access_enable)
  );

  // partition side of the crossbars and the config bus
  logic [PARTITIONS-1:0] partition_lookup_req_valid;
  logic [PARTITIONS-1:0][LOOKUP_PORT_BITS-1:0] partition_lookup_req_port;
  logic [PARTITIONS-1:0][TAG_BITS-1:0] partition_lookup_req_tag;
  logic [PARTITIONS-1:0][KEY_BITS-1:0] partition_lookup_req_key;
  logic [PARTITIONS-1:0] partition_counter_req_valid;
  logic [PARTITIONS-1:0][COUNTER_PORT_BITS-1:0] partition_counter_req_port;
  logic [PARTITIONS-1:0][TAG_BITS-1:0] partition_counter_req_tag;
  logic [PARTITIONS-1:0][INDEX_BITS-1:0] partition_counter_req_index;
  logic [PARTITIONS-1:0] partition_lookup_rsp_valid;
  logic [PARTITIONS-1:0][TAG_BITS-1:0] partition_lookup_rsp_tag;
  logic [PARTITIONS-1:0][LOOKUP_DATA_BITS-1:0] partition_lookup_rsp_data;
  logic [PARTITIONS-1:0] partition_counter_rsp_valid;
  logic [PARTITIONS-1:0][TAG_BITS-1:0] partition_counter_rsp_tag;
  logic [PARTITIONS-1:0][COUNTER_DATA_BITS-1:0] partition_counter_rsp_data;
  logic [PARTITIONS-1:0] partition_cfg_req;
  logic [PARTITIONS-1:0] partition_cfg_write;
  logic [PARTITIONS-1:0][CFG_ADDR_BITS-1:0] partition_cfg_addr;
  logic [PARTITIONS-1:0][DATA_BITS-1:0] partition_cfg_wdata;
  logic [PARTITIONS-1:0] partition_cfg_ack;
  logic [PARTITIONS-1:0][DATA_BITS-1:0] partition_cfg_rdata;
  logic [PARTITIONS-1:0][SCAN_SEGMENTS-1:0] partition_scan_in;
  logic [PARTITIONS-1:0][SCAN_SEGMENTS-1:0] partition_scan_out;
  logic [PARTITIONS-1:0] partition_mbist_done;
  logic [PARTITIONS-1:0] partition_mbist_fail;
  logic partition_mbist_start;

  // engine side of the crossbars
  logic [LOOKUP_PORTS-1:0] lookup_port_req_valid;
  logic [LOOKUP_PORTS-1:0][PORT_TAG_BITS-1:0] lookup_port_req_tag;
  logic [LOOKUP_PORTS-1:0][KEY_BITS-1:0] lookup_port_req_key;
  logic [LOOKUP_PORTS-1:0] lookup_port_req_credit;
  logic [LOOKUP_PORTS-1:0] lookup_port_rsp_valid;
  logic [LOOKUP_PORTS-1:0][PORT_TAG_BITS-1:0] lookup_port_rsp_tag;
  logic [LOOKUP_PORTS-1:0][LOOKUP_DATA_BITS-1:0] lookup_port_rsp_data;
  logic [LOOKUP_PORTS-1:0] lookup_port_rsp_credit;
  logic [COUNTER_PORTS-1:0] counter_port_req_valid;
  logic [COUNTER_PORTS-1:0][PORT_TAG_BITS-1:0] counter_port_req_tag;
  logic [COUNTER_PORTS-1:0][INDEX_BITS-1:0] counter_port_req_index;
  logic [COUNTER_PORTS-1:0] counter_port_req_credit;
  logic [COUNTER_PORTS-1:0] counter_port_rsp_valid;
  logic [COUNTER_PORTS-1:0][PORT_TAG_BITS-1:0] counter_port_rsp_tag;
  logic [COUNTER_PORTS-1:0][COUNTER_DATA_BITS-1:0] counter_port_rsp_data;
  logic [COUNTER_PORTS-1:0] counter_port_rsp_credit;

  // top registers on the config bus
  logic top_cfg_req;
  logic top_cfg_write;
  logic [CFG_ADDR_BITS-1:0] top_cfg_addr;
  logic [DATA_BITS-1:0] top_cfg_wdata;
  logic top_cfg_ack;
  logic [DATA_BITS-1:0] top_cfg_rdata;

  // engine pins
  assign lookup0_req_valid = lookup_port_req_valid[0];
  assign lookup0_req_tag = lookup_port_req_tag[0];
  assign lookup0_req_key = lookup_port_req_key[0];
  assign lookup_port_req_credit[0] = lookup0_req_credit;
  assign lookup_port_rsp_valid[0] = lookup0_rsp_valid;
  assign lookup_port_rsp_tag[0] = lookup0_rsp_tag;
  assign lookup_port_rsp_data[0] = lookup0_rsp_data;
  assign lookup0_rsp_credit = lookup_port_rsp_credit[0];
  assign lookup1_req_valid = lookup_port_req_valid[1];
  assign lookup1_req_tag = lookup_port_req_tag[1];
  assign lookup1_req_key = lookup_port_req_key[1];
  assign lookup_port_req_credit[1] = lookup1_req_credit;
  assign lookup_port_rsp_valid[1] = lookup1_rsp_valid;
  assign lookup_port_rsp_tag[1] = lookup1_rsp_tag;
  assign lookup_port_rsp_data[1] = lookup1_rsp_data;
  assign lookup1_rsp_credit = lookup_port_rsp_credit[1];
  assign lookup2_req_valid = lookup_port_req_valid[2];
  assign lookup2_req_tag = lookup_port_req_tag[2];
  assign lookup2_req_key = lookup_port_req_key[2];
  assign lookup_port_req_credit[2] = lookup2_req_credit;
  assign lookup_port_rsp_valid[2] = lookup2_rsp_valid;
  assign lookup_port_rsp_tag[2] = lookup2_rsp_tag;
  assign lookup_port_rsp_data[2] = lookup2_rsp_data;
  assign lookup2_rsp_credit = lookup_port_rsp_credit[2];
  assign lookup3_req_valid = lookup_port_req_valid[3];
  assign lookup3_req_tag = lookup_port_req_tag[3];
  assign lookup3_req_key = lookup_port_req_key[3];
  assign lookup_port_req_credit[3] = lookup3_req_credit;
  assign lookup_port_rsp_valid[3] = lookup3_rsp_valid;
  assign lookup_port_rsp_tag[3] = lookup3_rsp_tag;
  assign lookup_port_rsp_data[3] = lookup3_rsp_data;
  assign lookup3_rsp_credit = lookup_port_rsp_credit[3];
  assign counter0_req_valid = counter_port_req_valid[0];
  assign counter0_req_tag = counter_port_req_tag[0];
  assign counter0_req_index = counter_port_req_index[0];
  assign counter_port_req_credit[0] = counter0_req_credit;
  assign counter_port_rsp_valid[0] = counter0_rsp_valid;
  assign counter_port_rsp_tag[0] = counter0_rsp_tag;
  assign counter_port_rsp_data[0] = counter0_rsp_data;
  assign counter0_rsp_credit = counter_port_rsp_credit[0];
  assign counter1_req_valid = counter_port_req_valid[1];
  assign counter1_req_tag = counter_port_req_tag[1];
  assign counter1_req_index = counter_port_req_index[1];
  assign counter_port_req_credit[1] = counter1_req_credit;
  assign counter_port_rsp_valid[1] = counter1_rsp_valid;
  assign counter_port_rsp_tag[1] = counter1_rsp_tag;
  assign counter_port_rsp_data[1] = counter1_rsp_data;
  assign counter1_rsp_credit = counter_port_rsp_credit[1];

  request_crossbar u_request_crossbar (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .grant_enable       (grant_enable),
    .lookup_req_valid   (partition_lookup_req_valid),
    .lookup_req_port    (partition_lookup_req_port),
    .lookup_req_tag     (partition_lookup_req_tag),
    .lookup_req_key     (partition_lookup_req_key),
    .counter_req_valid  (partition_counter_req_valid),
    .counter_req_port   (partition_counter_req_port),
    .counter_req_tag    (partition_counter_req_tag),
    .counter_req_index  (partition_counter_req_index),
    .lookup_port_valid  (lookup_port_req_valid),
    .lookup_port_tag    (lookup_port_req_tag),
    .lookup_port_key    (lookup_port_req_key),
    .lookup_port_credit (lookup_port_req_credit),
    .counter_port_valid (counter_port_req_valid),
    .counter_port_tag   (counter_port_req_tag),
    .counter_port_index (counter_port_req_index),
    .counter_port_credit(counter_port_req_credit),
    .cfg_req            (top_cfg_req),
    .cfg_write          (top_cfg_write),
    .cfg_addr           (top_cfg_addr),
    .cfg_wdata          (top_cfg_wdata),
    .cfg_ack            (top_cfg_ack),
    .cfg_rdata          (top_cfg_rdata)
  );

  return_crossbar u_return_crossbar (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .grant_enable       (grant_enable),
    .lookup_port_valid  (lookup_port_rsp_valid),
    .lookup_port_tag    (lookup_port_rsp_tag),
    .lookup_port_data   (lookup_port_rsp_data),
    .lookup_port_credit (lookup_port_rsp_credit),
    .counter_port_valid (counter_port_rsp_valid),
    .counter_port_tag   (counter_port_rsp_tag),
    .counter_port_data  (counter_port_rsp_data),
    .counter_port_credit(counter_port_rsp_credit),
    .lookup_rsp_valid   (partition_lookup_rsp_valid),
    .lookup_rsp_tag     (partition_lookup_rsp_tag),
    .lookup_rsp_data    (partition_lookup_rsp_data),
    .counter_rsp_valid  (partition_counter_rsp_valid),
    .counter_rsp_tag    (partition_counter_rsp_tag),
    .counter_rsp_data   (partition_counter_rsp_data)
  );

  register_bridge u_register_bridge (
    .reg_clk      (reg_domain_clk),
    .reg_rst_n    (reg_rst_n),
    .test_mode    (test_mode),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .access_enable(access_enable),
    .cfg_req      (partition_cfg_req),
    .cfg_write    (partition_cfg_write),
    .cfg_addr     (partition_cfg_addr),
    .cfg_wdata    (partition_cfg_wdata),
    .cfg_ack      (partition_cfg_ack),
    .cfg_rdata    (partition_cfg_rdata),
    .top_cfg_req  (top_cfg_req),
    .top_cfg_write(top_cfg_write),
    .top_cfg_addr (top_cfg_addr),
    .top_cfg_wdata(top_cfg_wdata),
    .top_cfg_ack  (top_cfg_ack),
    .top_cfg_rdata(top_cfg_rdata)
  );

  test_control u_test_control (
    .clk                  (clk),
    .reg_clk              (reg_clk),
    .scan_clk             ({scan_clk3, scan_clk2, scan_clk1, scan_clk0}),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .rst_n                (core_rst_n),
    .group_clk            (group_clk),
    .core_clk             (core_clk),
    .reg_domain_clk       (reg_domain_clk),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .partition_scan_in    (partition_scan_in),
    .partition_scan_out   (partition_scan_out),
    .mbist_start          (mbist_start),
    .partition_mbist_start(partition_mbist_start),
    .partition_mbist_done (partition_mbist_done),
    .partition_mbist_fail (partition_mbist_fail),
    .mbist_done           (mbist_done),
    .mbist_fail           (mbist_fail)
  );

  eap_partition u_partition0 (
    .clk              (group_clk[0]),
    .rst_n            (rst_n),
    .ctx_in_valid     (ctx0_in_valid),
    .ctx_in_data      (ctx0_in_data),
    .ctx_delayed_valid(ctx0_delayed_valid),
    .ctx_delayed_data (ctx0_delayed_data),
    .ctx_out_valid    (ctx0_out_valid),
    .ctx_out_data     (ctx0_out_data),
    .ctx_out_status   (ctx0_out_status),
    .lookup_req_valid (partition_lookup_req_valid[0]),
    .lookup_req_port  (partition_lookup_req_port[0]),
    .lookup_req_tag   (partition_lookup_req_tag[0]),
    .lookup_req_key   (partition_lookup_req_key[0]),
    .counter_req_valid(partition_counter_req_valid[0]),
    .counter_req_port (partition_counter_req_port[0]),
    .counter_req_tag  (partition_counter_req_tag[0]),
    .counter_req_index(partition_counter_req_index[0]),
    .lookup_rsp_valid (partition_lookup_rsp_valid[0]),
    .lookup_rsp_tag   (partition_lookup_rsp_tag[0]),
    .lookup_rsp_data  (partition_lookup_rsp_data[0]),
    .counter_rsp_valid(partition_counter_rsp_valid[0]),
    .counter_rsp_tag  (partition_counter_rsp_tag[0]),
    .counter_rsp_data (partition_counter_rsp_data[0]),
    .cfg_req          (partition_cfg_req[0]),
    .cfg_write        (partition_cfg_write[0]),
    .cfg_addr         (partition_cfg_addr[0]),
    .cfg_wdata        (partition_cfg_wdata[0]),
    .cfg_ack          (partition_cfg_ack[0]),
    .cfg_rdata        (partition_cfg_rdata[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (partition_scan_in[0]),
    .scan_out         (partition_scan_out[0]),
    .mbist_mode       (mbist_mode),
    .mbist_start      (partition_mbist_start),
    .mbist_done       (partition_mbist_done[0]),
    .mbist_fail       (partition_mbist_fail[0])
  );

  eap_partition u_partition1 (
    .clk              (group_clk[0]),
    .rst_n            (rst_n),
    .ctx_in_valid     (ctx1_in_valid),
    .ctx_in_data      (ctx1_in_data),
    .ctx_delayed_valid(ctx1_delayed_valid),
    .ctx_delayed_data (ctx1_delayed_data),
    .ctx_out_valid    (ctx1_out_valid),
    .ctx_out_data     (ctx1_out_data),
    .ctx_out_status   (ctx1_out_status),
    .lookup_req_valid (partition_lookup_req_valid[1]),
    .lookup_req_port  (partition_lookup_req_port[1]),
    .lookup_req_tag   (partition_lookup_req_tag[1]),
    .lookup_req_key   (partition_lookup_req_key[1]),
    .counter_req_valid(partition_counter_req_valid[1]),
    .counter_req_port (partition_counter_req_port[1]),
    .counter_req_tag  (partition_counter_req_tag[1]),
    .counter_req_index(partition_counter_req_index[1]),
    .lookup_rsp_valid (partition_lookup_rsp_valid[1]),
    .lookup_rsp_tag   (partition_lookup_rsp_tag[1]),
    .lookup_rsp_data  (partition_lookup_rsp_data[1]),
    .counter_rsp_valid(partition_counter_rsp_valid[1]),
    .counter_rsp_tag  (partition_counter_rsp_tag[1]),
    .counter_rsp_data (partition_counter_rsp_data[1]),
    .cfg_req          (partition_cfg_req[1]),
    .cfg_write        (partition_cfg_write[1]),
    .cfg_addr         (partition_cfg_addr[1]),
    .cfg_wdata        (partition_cfg_wdata[1]),
    .cfg_ack          (partition_cfg_ack[1]),
    .cfg_rdata        (partition_cfg_rdata[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (partition_scan_in[1]),
    .scan_out         (partition_scan_out[1]),
    .mbist_mode       (mbist_mode),
    .mbist_start      (partition_mbist_start),
    .mbist_done       (partition_mbist_done[1]),
    .mbist_fail       (partition_mbist_fail[1])
  );

  eap_partition u_partition2 (
    .clk              (group_clk[1]),
    .rst_n            (rst_n),
    .ctx_in_valid     (ctx2_in_valid),
    .ctx_in_data      (ctx2_in_data),
    .ctx_delayed_valid(ctx2_delayed_valid),
    .ctx_delayed_data (ctx2_delayed_data),
    .ctx_out_valid    (ctx2_out_valid),
    .ctx_out_data     (ctx2_out_data),
    .ctx_out_status   (ctx2_out_status),
    .lookup_req_valid (partition_lookup_req_valid[2]),
    .lookup_req_port  (partition_lookup_req_port[2]),
    .lookup_req_tag   (partition_lookup_req_tag[2]),
    .lookup_req_key   (partition_lookup_req_key[2]),
    .counter_req_valid(partition_counter_req_valid[2]),
    .counter_req_port (partition_counter_req_port[2]),
    .counter_req_tag  (partition_counter_req_tag[2]),
    .counter_req_index(partition_counter_req_index[2]),
    .lookup_rsp_valid (partition_lookup_rsp_valid[2]),
    .lookup_rsp_tag   (partition_lookup_rsp_tag[2]),
    .lookup_rsp_data  (partition_lookup_rsp_data[2]),
    .counter_rsp_valid(partition_counter_rsp_valid[2]),
    .counter_rsp_tag  (partition_counter_rsp_tag[2]),
    .counter_rsp_data (partition_counter_rsp_data[2]),
    .cfg_req          (partition_cfg_req[2]),
    .cfg_write        (partition_cfg_write[2]),
    .cfg_addr         (partition_cfg_addr[2]),
    .cfg_wdata        (partition_cfg_wdata[2]),
    .cfg_ack          (partition_cfg_ack[2]),
    .cfg_rdata        (partition_cfg_rdata[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (partition_scan_in[2]),
    .scan_out         (partition_scan_out[2]),
    .mbist_mode       (mbist_mode),
    .mbist_start      (partition_mbist_start),
    .mbist_done       (partition_mbist_done[2]),
    .mbist_fail       (partition_mbist_fail[2])
  );

  eap_partition u_partition3 (
    .clk              (group_clk[1]),
    .rst_n            (rst_n),
    .ctx_in_valid     (ctx3_in_valid),
    .ctx_in_data      (ctx3_in_data),
    .ctx_delayed_valid(ctx3_delayed_valid),
    .ctx_delayed_data (ctx3_delayed_data),
    .ctx_out_valid    (ctx3_out_valid),
    .ctx_out_data     (ctx3_out_data),
    .ctx_out_status   (ctx3_out_status),
    .lookup_req_valid (partition_lookup_req_valid[3]),
    .lookup_req_port  (partition_lookup_req_port[3]),
    .lookup_req_tag   (partition_lookup_req_tag[3]),
    .lookup_req_key   (partition_lookup_req_key[3]),
    .counter_req_valid(partition_counter_req_valid[3]),
    .counter_req_port (partition_counter_req_port[3]),
    .counter_req_tag  (partition_counter_req_tag[3]),
    .counter_req_index(partition_counter_req_index[3]),
    .lookup_rsp_valid (partition_lookup_rsp_valid[3]),
    .lookup_rsp_tag   (partition_lookup_rsp_tag[3]),
    .lookup_rsp_data  (partition_lookup_rsp_data[3]),
    .counter_rsp_valid(partition_counter_rsp_valid[3]),
    .counter_rsp_tag  (partition_counter_rsp_tag[3]),
    .counter_rsp_data (partition_counter_rsp_data[3]),
    .cfg_req          (partition_cfg_req[3]),
    .cfg_write        (partition_cfg_write[3]),
    .cfg_addr         (partition_cfg_addr[3]),
    .cfg_wdata        (partition_cfg_wdata[3]),
    .cfg_ack          (partition_cfg_ack[3]),
    .cfg_rdata        (partition_cfg_rdata[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (partition_scan_in[3]),
    .scan_out         (partition_scan_out[3]),
    .mbist_mode       (mbist_mode),
    .mbist_start      (partition_mbist_start),
    .mbist_done       (partition_mbist_done[3]),
    .mbist_fail       (partition_mbist_fail[3])
  );

  eap_partition u_partition4 (
    .clk              (group_clk[2]),
    .rst_n            (rst_n),
    .ctx_in_valid     (ctx4_in_valid),
    .ctx_in_data      (ctx4_in_data),
    .ctx_delayed_valid(ctx4_delayed_valid),
    .ctx_delayed_data (ctx4_delayed_data),
    .ctx_out_valid    (ctx4_out_valid),
    .ctx_out_data     (ctx4_out_data),
    .ctx_out_status   (ctx4_out_status),
    .lookup_req_valid (partition_lookup_req_valid[4]),
    .lookup_req_port  (partition_lookup_req_port[4]),
    .lookup_req_tag   (partition_lookup_req_tag[4]),
    .lookup_req_key   (partition_lookup_req_key[4]),
    .counter_req_valid(partition_counter_req_valid[4]),
    .counter_req_port (partition_counter_req_port[4]),
    .counter_req_tag  (partition_counter_req_tag[4]),
    .counter_req_index(partition_counter_req_index[4]),
    .lookup_rsp_valid (partition_lookup_rsp_valid[4]),
    .lookup_rsp_tag   (partition_lookup_rsp_tag[4]),
    .lookup_rsp_data  (partition_lookup_rsp_data[4]),
    .counter_rsp_valid(partition_counter_rsp_valid[4]),
    .counter_rsp_tag  (partition_counter_rsp_tag[4]),
    .counter_rsp_data (partition_counter_rsp_data[4]),
    .cfg_req          (partition_cfg_req[4]),
    .cfg_write        (partition_cfg_write[4]),
    .cfg_addr         (partition_cfg_addr[4]),
    .cfg_wdata        (partition_cfg_wdata[4]),
    .cfg_ack          (partition_cfg_ack[4]),
    .cfg_rdata        (partition_cfg_rdata[4]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (partition_scan_in[4]),
    .scan_out         (partition_scan_out[4]),
    .mbist_mode       (mbist_mode),
    .mbist_start      (partition_mbist_start),
    .mbist_done       (partition_mbist_done[4]),
    .mbist_fail       (partition_mbist_fail[4])
  );

  eap_partition u_partition5 (
    .clk              (group_clk[2]),
    .rst_n            (rst_n),
    .ctx_in_valid     (ctx5_in_valid),
    .ctx_in_data      (ctx5_in_data),
    .ctx_delayed_valid(ctx5_delayed_valid),
    .ctx_delayed_data (ctx5_delayed_data),
    .ctx_out_valid    (ctx5_out_valid),
    .ctx_out_data     (ctx5_out_data),
    .ctx_out_status   (ctx5_out_status),
    .lookup_req_valid (partition_lookup_req_valid[5]),
    .lookup_req_port  (partition_lookup_req_port[5]),
    .lookup_req_tag   (partition_lookup_req_tag[5]),
    .lookup_req_key   (partition_lookup_req_key[5]),
    .counter_req_valid(partition_counter_req_valid[5]),
    .counter_req_port (partition_counter_req_port[5]),
    .counter_req_tag  (partition_counter_req_tag[5]),
    .counter_req_index(partition_counter_req_index[5]),
    .lookup_rsp_valid (partition_lookup_rsp_valid[5]),
    .lookup_rsp_tag   (partition_lookup_rsp_tag[5]),
    .lookup_rsp_data  (partition_lookup_rsp_data[5]),
    .counter_rsp_valid(partition_counter_rsp_valid[5]),
    .counter_rsp_tag  (partition_counter_rsp_tag[5]),
    .counter_rsp_data (partition_counter_rsp_data[5]),
    .cfg_req          (partition_cfg_req[5]),
    .cfg_write        (partition_cfg_write[5]),
    .cfg_addr         (partition_cfg_addr[5]),
    .cfg_wdata        (partition_cfg_wdata[5]),
    .cfg_ack          (partition_cfg_ack[5]),
    .cfg_rdata        (partition_cfg_rdata[5]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (partition_scan_in[5]),
    .scan_out         (partition_scan_out[5]),
    .mbist_mode       (mbist_mode),
    .mbist_start      (partition_mbist_start),
    .mbist_done       (partition_mbist_done[5]),
    .mbist_fail       (partition_mbist_fail[5])
  );

  eap_partition u_partition6 (
    .clk              (group_clk[3]),
    .rst_n            (rst_n),
    .ctx_in_valid     (ctx6_in_valid),
    .ctx_in_data      (ctx6_in_data),
    .ctx_delayed_valid(ctx6_delayed_valid),
    .ctx_delayed_data (ctx6_delayed_data),
    .ctx_out_valid    (ctx6_out_valid),
    .ctx_out_data     (ctx6_out_data),
    .ctx_out_status   (ctx6_out_status),
    .lookup_req_valid (partition_lookup_req_valid[6]),
    .lookup_req_port  (partition_lookup_req_port[6]),
    .lookup_req_tag   (partition_lookup_req_tag[6]),
    .lookup_req_key   (partition_lookup_req_key[6]),
    .counter_req_valid(partition_counter_req_valid[6]),
    .counter_req_port (partition_counter_req_port[6]),
    .counter_req_tag  (partition_counter_req_tag[6]),
    .counter_req_index(partition_counter_req_index[6]),
    .lookup_rsp_valid (partition_lookup_rsp_valid[6]),
    .lookup_rsp_tag   (partition_lookup_rsp_tag[6]),
    .lookup_rsp_data  (partition_lookup_rsp_data[6]),
    .counter_rsp_valid(partition_counter_rsp_valid[6]),
    .counter_rsp_tag  (partition_counter_rsp_tag[6]),
    .counter_rsp_data (partition_counter_rsp_data[6]),
    .cfg_req          (partition_cfg_req[6]),
    .cfg_write        (partition_cfg_write[6]),
    .cfg_addr         (partition_cfg_addr[6]),
    .cfg_wdata        (partition_cfg_wdata[6]),
    .cfg_ack          (partition_cfg_ack[6]),
    .cfg_rdata        (partition_cfg_rdata[6]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (partition_scan_in[6]),
    .scan_out         (partition_scan_out[6]),
    .mbist_mode       (mbist_mode),
    .mbist_start      (partition_mbist_start),
    .mbist_done       (partition_mbist_done[6]),
    .mbist_fail       (partition_mbist_fail[6])
  );

  eap_partition u_partition7 (
    .clk              (group_clk[3]),
    .rst_n            (rst_n),
    .ctx_in_valid     (ctx7_in_valid),
    .ctx_in_data      (ctx7_in_data),
    .ctx_delayed_valid(ctx7_delayed_valid),
    .ctx_delayed_data (ctx7_delayed_data),
    .ctx_out_valid    (ctx7_out_valid),
    .ctx_out_data     (ctx7_out_data),
    .ctx_out_status   (ctx7_out_status),
    .lookup_req_valid (partition_lookup_req_valid[7]),
    .lookup_req_port  (partition_lookup_req_port[7]),
    .lookup_req_tag   (partition_lookup_req_tag[7]),
    .lookup_req_key   (partition_lookup_req_key[7]),
    .counter_req_valid(partition_counter_req_valid[7]),
    .counter_req_port (partition_counter_req_port[7]),
    .counter_req_tag  (partition_counter_req_tag[7]),
    .counter_req_index(partition_counter_req_index[7]),
    .lookup_rsp_valid (partition_lookup_rsp_valid[7]),
    .lookup_rsp_tag   (partition_lookup_rsp_tag[7]),
    .lookup_rsp_data  (partition_lookup_rsp_data[7]),
    .counter_rsp_valid(partition_counter_rsp_valid[7]),
    .counter_rsp_tag  (partition_counter_rsp_tag[7]),
    .counter_rsp_data (partition_counter_rsp_data[7]),
    .cfg_req          (partition_cfg_req[7]),
    .cfg_write        (partition_cfg_write[7]),
    .cfg_addr         (partition_cfg_addr[7]),
    .cfg_wdata        (partition_cfg_wdata[7]),
    .cfg_ack          (partition_cfg_ack[7]),
    .cfg_rdata        (partition_cfg_rdata[7]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (partition_scan_in[7]),
    .scan_out         (partition_scan_out[7]),
    .mbist_mode       (mbist_mode),
    .mbist_start      (partition_mbist_start),
    .mbist_done       (partition_mbist_done[7]),
    .mbist_fail       (partition_mbist_fail[7])
  );

endmodule
