// Four-state reset of the partition netlist
module reset_partition_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import reset_check_pkg::*;

  localparam int RESET_CYCLES = 20;
  // past the 110 cycles in which the merger passes contexts unchecked
  localparam int IDLE_CYCLES = 140;
  localparam int ACK_WAIT = 10;
  localparam int ENGINE_DELAY = 40;
  localparam int DELAYED_OFFSET = 110;
  localparam int OUTPUT_OFFSET = 112;

  // Ports: everything but the clock and the static mode pins starts unknown
  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_mode = 1'b0;
  logic mbist_start = 1'bx;
  logic [19:0] scan_in = 'x;
  logic ctx_in_valid = 1'bx;
  logic [383:0] ctx_in_data = 'x;
  logic ctx_delayed_valid = 1'bx;
  logic [383:0] ctx_delayed_data = 'x;
  logic lookup_rsp_valid = 1'bx;
  logic [9:0] lookup_rsp_tag = 'x;
  logic [127:0] lookup_rsp_data = 'x;
  logic counter_rsp_valid = 1'bx;
  logic [9:0] counter_rsp_tag = 'x;
  logic [63:0] counter_rsp_data = 'x;
  logic cfg_req = 1'bx;
  logic cfg_write = 1'bx;
  logic [9:0] cfg_addr = 'x;
  logic [31:0] cfg_wdata = 'x;

  wire ctx_out_valid;
  wire [383:0] ctx_out_data;
  wire [3:0] ctx_out_status;
  wire lookup_req_valid;
  wire [1:0] lookup_req_port;
  wire [9:0] lookup_req_tag;
  wire [127:0] lookup_req_key;
  wire counter_req_valid;
  wire counter_req_port;
  wire [9:0] counter_req_tag;
  wire [31:0] counter_req_index;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [19:0] scan_out;
  wire mbist_done;
  wire mbist_fail;

  eap_partition dut (.*);

  // Core clock: cycle n starts with the rising edge at n ns
  int cycle = 0;
  bit access_open = 1'b0;
  bit traffic_open = 1'b0;
  bit engines_on = 1'b0;

  initial begin
    forever begin
      #0.5;
      clk = 1'b0;
      #0.5;
      cycle++;
      clk = 1'b1;
    end
  end

  // Control: valids, status, the request ports that steer the crossbar, the
  // acknowledge and the BIST result. Data outputs are 0 while their valid or
  // acknowledge is low, as at the top (Bittern-EAP interface, Conventions).
  // Every port is registered and every register resets at the first edge in
  // reset, so every rule holds from cycle A+1.
  initial begin
    declare("ctx_out_valid", "control", 1, IDLE_ZERO);
    declare("ctx_out_status", "control", 4, IDLE_ZERO);
    declare("lookup_req_valid", "control", 1, IDLE_ZERO);
    declare("lookup_req_port", "control", 2, QUALIFIED);
    declare("counter_req_valid", "control", 1, IDLE_ZERO);
    declare("counter_req_port", "control", 1, QUALIFIED);
    declare("cfg_ack", "control", 1, IDLE_ZERO);
    declare("mbist_done", "control", 1, IDLE_ZERO);
    declare("mbist_fail", "control", 1, IDLE_ZERO);
    declare("ctx_out_data", "data", 384, QUALIFIED);
    declare("lookup_req_tag", "data", 10, QUALIFIED);
    declare("lookup_req_key", "data", 128, QUALIFIED);
    declare("counter_req_tag", "data", 10, QUALIFIED);
    declare("counter_req_index", "data", 32, QUALIFIED);
    declare("cfg_rdata", "data", 32, QUALIFIED);
    declare("scan_out", "test", 20, FREE);
  end

  function automatic void set_from(int from_cycle);
    foreach (order[n]) begin
      records[order[n]].from_cycle = from_cycle;
    end
  endfunction

  // Samples in the middle of each cycle
  always @(negedge clk) begin
    sample("ctx_out_valid", cycle, ctx_out_valid, traffic_open);
    sample("ctx_out_status", cycle, ctx_out_status, traffic_open);
    sample("lookup_req_valid", cycle, lookup_req_valid, traffic_open);
    sample("lookup_req_port", cycle, lookup_req_port, lookup_req_valid);
    sample("counter_req_valid", cycle, counter_req_valid, traffic_open);
    sample("counter_req_port", cycle, counter_req_port, counter_req_valid);
    sample("cfg_ack", cycle, cfg_ack, access_open);
    sample("mbist_done", cycle, mbist_done, 1'b0);
    sample("mbist_fail", cycle, mbist_fail, 1'b0);
    sample("ctx_out_data", cycle, ctx_out_data, ctx_out_valid);
    sample("lookup_req_tag", cycle, lookup_req_tag, lookup_req_valid);
    sample("lookup_req_key", cycle, lookup_req_key, lookup_req_valid);
    sample("counter_req_tag", cycle, counter_req_tag, counter_req_valid);
    sample("counter_req_index", cycle, counter_req_index, counter_req_valid);
    sample("cfg_rdata", cycle, cfg_rdata, cfg_ack);
    sample("scan_out", cycle, scan_out, 1'b0);
  end

  // One config bus access, started in the middle of a cycle
  task automatic access_register(bit write, logic [9:0] address, logic [31:0] data, logic [31:0] expected);
    int waited;
    @(negedge clk);
    access_open = 1'b1;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : 'x;
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_write = 'x;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < ACK_WAIT) begin
      @(negedge clk);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      $display("ERROR cycle %s: no cfg_ack for an access to 0x%03h", relative(cycle), address);
      errors++;
    end else if (!write && cfg_rdata !== expected) begin
      $display("ERROR cycle %s: register 0x%03h reads %h after reset, expected %h", relative(cycle), address, cfg_rdata,
               expected);
      errors++;
    end
    @(negedge clk);
    access_open = 1'b0;
  endtask

  // Engines: each request is answered once, ENGINE_DELAY cycles after it is
  // seen, with data made from its tag
  int lookup_due [$];
  logic [9:0] lookup_tags [$];
  int counter_due [$];
  logic [9:0] counter_tags [$];
  int lookup_requests = 0;
  int counter_requests = 0;
  int contexts_out = 0;

  always @(negedge clk) begin
    if (engines_on) begin
      engine_step();
    end
  end

  function automatic void engine_step();
    if (lookup_req_valid === 1'b1) begin
      lookup_due.push_back(cycle + ENGINE_DELAY);
      lookup_tags.push_back(lookup_req_tag);
      lookup_requests++;
    end
    if (counter_req_valid === 1'b1) begin
      counter_due.push_back(cycle + ENGINE_DELAY);
      counter_tags.push_back(counter_req_tag);
      counter_requests++;
    end
    if (ctx_out_valid === 1'b1) begin
      contexts_out++;
      $display("context out in cycle %s with status %b", relative(cycle), ctx_out_status);
    end
    lookup_rsp_valid = 1'b0;
    lookup_rsp_tag = 'x;
    lookup_rsp_data = 'x;
    if (lookup_due.size() > 0 && lookup_due[0] <= cycle + 1) begin
      lookup_rsp_valid = 1'b1;
      lookup_rsp_tag = lookup_tags[0];
      lookup_rsp_data = {12'h5A5, lookup_tags[0], 106'h0};
      void'(lookup_due.pop_front());
      void'(lookup_tags.pop_front());
    end
    counter_rsp_valid = 1'b0;
    counter_rsp_tag = 'x;
    counter_rsp_data = 'x;
    if (counter_due.size() > 0 && counter_due[0] <= cycle + 1) begin
      counter_rsp_valid = 1'b1;
      counter_rsp_tag = counter_tags[0];
      counter_rsp_data = {22'h3C3C3C, counter_tags[0], 32'h0};
      void'(counter_due.pop_front());
      void'(counter_tags.pop_front());
    end
  endfunction

  // One context asking for both kinds in cycle t0, returned by the stage in
  // t0+110; the data inputs are unknown in every other cycle
  task automatic send_context(logic [383:0] data);
    int t0;
    @(posedge clk);
    #0.3;
    t0 = cycle;
    ctx_in_valid = 1'b1;
    ctx_in_data = data;
    @(posedge clk);
    #0.3;
    ctx_in_valid = 1'b0;
    ctx_in_data = 'x;
    while (cycle < t0 + DELAYED_OFFSET) begin
      @(posedge clk);
    end
    #0.3;
    ctx_delayed_valid = 1'b1;
    ctx_delayed_data = data;
    @(posedge clk);
    #0.3;
    ctx_delayed_valid = 1'b0;
    ctx_delayed_data = 'x;
    $display("context in cycle %s, returned by the stage in cycle %s", relative(t0), relative(t0 + DELAYED_OFFSET));
    while (cycle < t0 + OUTPUT_OFFSET + 4) begin
      @(posedge clk);
    end
  endtask

  logic [9:0] addresses [$] = '{10'h000, 10'h001, 10'h002, 10'h003, 10'h004, 10'h005, 10'h006, 10'h008, 10'h010,
                                10'h011, 10'h012, 10'h013, 10'h014};
  int release_cycle;
  int started_unknown;
  int judged;

  initial begin
    // a few cycles of unknown inputs, then rst_n asserted between edges
    repeat (3) @(posedge clk);
    #0.3;
    reset_cycle = cycle;
    set_from(reset_cycle + 1);
    rst_n = 1'b0;
    mbist_start = 1'b0;
    ctx_in_valid = 1'b0;
    ctx_delayed_valid = 1'b0;
    lookup_rsp_valid = 1'b0;
    counter_rsp_valid = 1'b0;
    cfg_req = 1'b0;
    engines_on = 1'b1;
    $display("rst_n asserted in cycle A = %0d at %0t", cycle, $realtime);

    // released between edges; data inputs stay unknown throughout
    repeat (RESET_CYCLES) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    release_cycle = cycle;
    $display("rst_n released in cycle %s, first sampled high at the edge that ends it (k)", relative(release_cycle));

    repeat (IDLE_CYCLES) @(posedge clk);
    foreach (addresses[n]) begin
      access_register(1'b0, addresses[n], 'x, 32'h0);
    end

    // first transfers after reset
    access_register(1'b1, 10'h000, 32'h1, 'x);
    access_register(1'b1, 10'h001, 32'h1, 'x);
    traffic_open = 1'b1;
    send_context({{47{8'hC5}}, 8'h03});
    traffic_open = 1'b0;
    if (lookup_requests != 1 || counter_requests != 1 || contexts_out != 1) begin
      $display("ERROR: %0d lookup and %0d counter/meter requests and %0d contexts out, expected one each",
               lookup_requests, counter_requests, contexts_out);
      errors++;
    end
    repeat (10) @(posedge clk);

    report("eap_partition");
    $display("registers read after reset: %0d", addresses.size());
    started_unknown = unknown_at_start(judged);
    $display("judged outputs unknown before their rule held: %0d of %0d", started_unknown, judged);
    if (started_unknown == 0) begin
      $display("ERROR: no output was unknown before the reset, so the simulation did not start from X");
      errors++;
    end
    $display("FIGURE reset_cycles %0d", cycle - reset_cycle);
    if (errors == 0) begin
      $display("RESET SIM PASS");
    end else begin
      $display("RESET SIM FAIL: %0d errors", errors);
      $error("reset simulation failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #5000;
    $display("RESET SIM FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
