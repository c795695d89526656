// Four-state reset of the top netlist with its eight partitions
module reset_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import reset_check_pkg::*;

  localparam int RESET_REG_EDGES = 3;
  // past the 110 cycles in which the merger passes contexts unchecked
  localparam int IDLE_CYCLES = 140;
  localparam int ACK_WAIT_EDGES = 12;
  localparam int ENGINE_DELAY = 40;
  localparam int DELAYED_OFFSET = 110;
  localparam int OUTPUT_OFFSET = 112;

  // Ports: everything but the clocks and the static mode pins starts unknown
  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'bx;
  logic reg_req = 1'bx;
  logic reg_write = 1'bx;
  logic [15:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_clk0 = 1'b0;
  logic scan_clk1 = 1'b0;
  logic scan_clk2 = 1'b0;
  logic scan_clk3 = 1'b0;
  logic [143:0] scan_in = 'x;
  wire [143:0] scan_out;
  logic mbist_mode = 1'b0;
  logic mbist_start = 1'bx;
  wire mbist_done;
  wire mbist_fail;

`define CONTEXT_PORTS(p) \
  logic ctx``p``_in_valid = 1'bx; \
  logic [383:0] ctx``p``_in_data = 'x; \
  logic ctx``p``_delayed_valid = 1'bx; \
  logic [383:0] ctx``p``_delayed_data = 'x; \
  wire ctx``p``_out_valid; \
  wire [383:0] ctx``p``_out_data; \
  wire [3:0] ctx``p``_out_status;

`define ENGINE_PORTS(port, field, field_bits, data_bits) \
  wire port``_req_valid; \
  wire [12:0] port``_req_tag; \
  wire [field_bits-1:0] port``_req_``field; \
  logic port``_req_credit = 1'bx; \
  logic port``_rsp_valid = 1'bx; \
  logic [12:0] port``_rsp_tag = 'x; \
  logic [data_bits-1:0] port``_rsp_data = 'x; \
  wire port``_rsp_credit;

  `CONTEXT_PORTS(0)
  `CONTEXT_PORTS(1)
  `CONTEXT_PORTS(2)
  `CONTEXT_PORTS(3)
  `CONTEXT_PORTS(4)
  `CONTEXT_PORTS(5)
  `CONTEXT_PORTS(6)
  `CONTEXT_PORTS(7)
  `ENGINE_PORTS(lookup0, key, 128, 128)
  `ENGINE_PORTS(lookup1, key, 128, 128)
  `ENGINE_PORTS(lookup2, key, 128, 128)
  `ENGINE_PORTS(lookup3, key, 128, 128)
  `ENGINE_PORTS(counter0, index, 32, 64)
  `ENGINE_PORTS(counter1, index, 32, 64)

  bittern_eap dut (.*);

  // Core clock: cycle n starts with the rising edge at n ns. The register
  // clock's edges fall 0.3 ns after a core edge, so the two never meet.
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

  initial begin
    #3.3;
    forever begin
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
      #5.0;
    end
  end

  // Control: acknowledge, valids, status, credits and the BIST result. Data
  // outputs are 0 while their valid or acknowledge is low (Bittern-EAP
  // interface, Conventions), and scan_out carries chain data in shift mode only.
  initial begin
    declare("reg_ack", "control", 1, IDLE_ZERO);
    declare("mbist_done", "control", 1, IDLE_ZERO);
    declare("mbist_fail", "control", 1, IDLE_ZERO);
    for (int p = 0; p < 8; p++) begin
      declare($sformatf("ctx%0d_out_valid", p), "control", 1, IDLE_ZERO);
      declare($sformatf("ctx%0d_out_status", p), "control", 4, IDLE_ZERO);
    end
    for (int i = 0; i < 4; i++) begin
      declare($sformatf("lookup%0d_req_valid", i), "control", 1, IDLE_ZERO);
      declare($sformatf("lookup%0d_rsp_credit", i), "control", 1, IDLE_ZERO);
    end
    for (int j = 0; j < 2; j++) begin
      declare($sformatf("counter%0d_req_valid", j), "control", 1, IDLE_ZERO);
      declare($sformatf("counter%0d_rsp_credit", j), "control", 1, IDLE_ZERO);
    end
    declare("reg_rdata", "data", 32, QUALIFIED);
    for (int p = 0; p < 8; p++) begin
      declare($sformatf("ctx%0d_out_data", p), "data", 384, QUALIFIED);
    end
    for (int i = 0; i < 4; i++) begin
      declare($sformatf("lookup%0d_req_tag", i), "data", 13, QUALIFIED);
      declare($sformatf("lookup%0d_req_key", i), "data", 128, QUALIFIED);
    end
    for (int j = 0; j < 2; j++) begin
      declare($sformatf("counter%0d_req_tag", j), "data", 13, QUALIFIED);
      declare($sformatf("counter%0d_req_index", j), "data", 32, QUALIFIED);
    end
    declare("scan_out", "test", 144, FREE);
  end

`define SAMPLE_CONTEXT(p) \
    sample(`"ctx``p``_out_valid`", cycle, ctx``p``_out_valid, traffic_open); \
    sample(`"ctx``p``_out_status`", cycle, ctx``p``_out_status, traffic_open); \
    sample(`"ctx``p``_out_data`", cycle, ctx``p``_out_data, ctx``p``_out_valid);

`define SAMPLE_ENGINE(port, field) \
    sample(`"port``_req_valid`", cycle, port``_req_valid, traffic_open); \
    sample(`"port``_rsp_credit`", cycle, port``_rsp_credit, traffic_open); \
    sample(`"port``_req_tag`", cycle, port``_req_tag, port``_req_valid); \
    sample(`"port``_req_``field`", cycle, port``_req_``field, port``_req_valid);

  // Samples in the middle of each core cycle
  always @(negedge clk) begin
    sample("reg_ack", cycle, reg_ack, access_open);
    sample("reg_rdata", cycle, reg_rdata, reg_ack);
    sample("mbist_done", cycle, mbist_done, 1'b0);
    sample("mbist_fail", cycle, mbist_fail, 1'b0);
    `SAMPLE_CONTEXT(0)
    `SAMPLE_CONTEXT(1)
    `SAMPLE_CONTEXT(2)
    `SAMPLE_CONTEXT(3)
    `SAMPLE_CONTEXT(4)
    `SAMPLE_CONTEXT(5)
    `SAMPLE_CONTEXT(6)
    `SAMPLE_CONTEXT(7)
    `SAMPLE_ENGINE(lookup0, key)
    `SAMPLE_ENGINE(lookup1, key)
    `SAMPLE_ENGINE(lookup2, key)
    `SAMPLE_ENGINE(lookup3, key)
    `SAMPLE_ENGINE(counter0, index)
    `SAMPLE_ENGINE(counter1, index)
    sample("scan_out", cycle, scan_out, 1'b0);
  end

  // One register access, four-phase on reg_clk; the access is open from the
  // request until the acknowledge has fallen
  task automatic access_register(bit write, logic [15:0] address, logic [31:0] data, logic [31:0] expected);
    int edges;
    @(negedge reg_clk);
    access_open = 1'b1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 'x;
    edges = 0;
    while (reg_ack !== 1'b1 && edges < ACK_WAIT_EDGES) begin
      @(negedge reg_clk);
      edges++;
    end
    if (reg_ack !== 1'b1) begin
      $display("ERROR cycle %s: no reg_ack for an access to 0x%04h", relative(cycle), address);
      errors++;
    end else if (!write && reg_rdata !== expected) begin
      $display("ERROR cycle %s: register 0x%04h reads %h after reset, expected %h", relative(cycle), address, reg_rdata,
               expected);
      errors++;
    end
    reg_req = 1'b0;
    reg_write = 'x;
    reg_addr = 'x;
    reg_wdata = 'x;
    edges = 0;
    while (reg_ack !== 1'b0 && edges < ACK_WAIT_EDGES) begin
      @(negedge reg_clk);
      edges++;
    end
    @(negedge clk);
    access_open = 1'b0;
  endtask

  // Engines: each request is answered once, ENGINE_DELAY cycles after it is
  // seen on its port, with data made from its tag, one return per port and cycle
  int due [6][$];
  logic [12:0] tags [6][$];
  int requests [6];
  int contexts_out [8];

`define ENGINE_STEP(port, e, data_bits) \
    if (port``_req_valid === 1'b1) begin \
      due[e].push_back(cycle + ENGINE_DELAY); \
      tags[e].push_back(port``_req_tag); \
      requests[e]++; \
    end \
    port``_rsp_valid = 1'b0; \
    port``_rsp_tag = 'x; \
    port``_rsp_data = 'x; \
    if (due[e].size() > 0 && due[e][0] <= cycle + 1) begin \
      port``_rsp_valid = 1'b1; \
      port``_rsp_tag = tags[e][0]; \
      port``_rsp_data = {(data_bits / 32){19'h2A5A5, tags[e][0]}}; \
      void'(due[e].pop_front()); \
      void'(tags[e].pop_front()); \
    end

`define CONTEXT_OUT(p) \
    if (ctx``p``_out_valid === 1'b1) begin \
      contexts_out[p]++; \
      $display("ctx%0d_out in cycle %s with status %b", p, relative(cycle), ctx``p``_out_status); \
    end

  function automatic void engine_step();
    `ENGINE_STEP(lookup0, 0, 128)
    `ENGINE_STEP(lookup1, 1, 128)
    `ENGINE_STEP(lookup2, 2, 128)
    `ENGINE_STEP(lookup3, 3, 128)
    `ENGINE_STEP(counter0, 4, 64)
    `ENGINE_STEP(counter1, 5, 64)
    `CONTEXT_OUT(0)
    `CONTEXT_OUT(1)
    `CONTEXT_OUT(2)
    `CONTEXT_OUT(3)
    `CONTEXT_OUT(4)
    `CONTEXT_OUT(5)
    `CONTEXT_OUT(6)
    `CONTEXT_OUT(7)
  endfunction

  always @(negedge clk) begin
    if (engines_on) begin
      engine_step();
    end
  end

`define CONTEXT_IN(p, valid, data) \
    ctx``p``_in_valid = valid; \
    ctx``p``_in_data = data;

`define CONTEXT_DELAYED(p, valid, data) \
    ctx``p``_delayed_valid = valid; \
    ctx``p``_delayed_data = data;

  // One context in every partition in cycle t0, each asking for both kinds,
  // returned by the stages in t0+110; data inputs are unknown in every other cycle
  task automatic send_contexts(logic [383:0] data);
    int t0;
    @(posedge clk);
    #0.3;
    t0 = cycle;
    `CONTEXT_IN(0, 1'b1, data)
    `CONTEXT_IN(1, 1'b1, data)
    `CONTEXT_IN(2, 1'b1, data)
    `CONTEXT_IN(3, 1'b1, data)
    `CONTEXT_IN(4, 1'b1, data)
    `CONTEXT_IN(5, 1'b1, data)
    `CONTEXT_IN(6, 1'b1, data)
    `CONTEXT_IN(7, 1'b1, data)
    @(posedge clk);
    #0.3;
    `CONTEXT_IN(0, 1'b0, 'x)
    `CONTEXT_IN(1, 1'b0, 'x)
    `CONTEXT_IN(2, 1'b0, 'x)
    `CONTEXT_IN(3, 1'b0, 'x)
    `CONTEXT_IN(4, 1'b0, 'x)
    `CONTEXT_IN(5, 1'b0, 'x)
    `CONTEXT_IN(6, 1'b0, 'x)
    `CONTEXT_IN(7, 1'b0, 'x)
    while (cycle < t0 + DELAYED_OFFSET) begin
      @(posedge clk);
    end
    #0.3;
    `CONTEXT_DELAYED(0, 1'b1, data)
    `CONTEXT_DELAYED(1, 1'b1, data)
    `CONTEXT_DELAYED(2, 1'b1, data)
    `CONTEXT_DELAYED(3, 1'b1, data)
    `CONTEXT_DELAYED(4, 1'b1, data)
    `CONTEXT_DELAYED(5, 1'b1, data)
    `CONTEXT_DELAYED(6, 1'b1, data)
    `CONTEXT_DELAYED(7, 1'b1, data)
    @(posedge clk);
    #0.3;
    `CONTEXT_DELAYED(0, 1'b0, 'x)
    `CONTEXT_DELAYED(1, 1'b0, 'x)
    `CONTEXT_DELAYED(2, 1'b0, 'x)
    `CONTEXT_DELAYED(3, 1'b0, 'x)
    `CONTEXT_DELAYED(4, 1'b0, 'x)
    `CONTEXT_DELAYED(5, 1'b0, 'x)
    `CONTEXT_DELAYED(6, 1'b0, 'x)
    `CONTEXT_DELAYED(7, 1'b0, 'x)
    $display("contexts in cycle %s, returned by the stages in cycle %s", relative(t0), relative(t0 + DELAYED_OFFSET));
    while (cycle < t0 + OUTPUT_OFFSET + 4) begin
      @(posedge clk);
    end
  endtask

  // Every partition register and every top register, at its reset value
  logic [11:0] partition_words [$] = '{12'h000, 12'h001, 12'h002, 12'h003, 12'h004, 12'h005, 12'h006, 12'h008,
                                       12'h010, 12'h011, 12'h012, 12'h013, 12'h014};
  int release_cycle;
  int started_unknown;
  int judged;
  int reads = 0;

  initial begin
    // a few cycles of unknown inputs, then both resets asserted between edges
    repeat (3) @(posedge clk);
    #0.3;
    reset_cycle = cycle;
    // Engine outputs are zero from the first clk edge after rst_n asserts, and
    // every other output comes from a register that resets at that edge. The
    // register port's acknowledge and read data clear as reg_rst_n asserts.
    foreach (order[n]) begin
      records[order[n]].from_cycle = reset_cycle + 1;
    end
    records["reg_ack"].from_cycle = reset_cycle;
    records["reg_rdata"].from_cycle = reset_cycle;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    mbist_start = 1'b0;
    ctx0_in_valid = 1'b0;
    ctx1_in_valid = 1'b0;
    ctx2_in_valid = 1'b0;
    ctx3_in_valid = 1'b0;
    ctx4_in_valid = 1'b0;
    ctx5_in_valid = 1'b0;
    ctx6_in_valid = 1'b0;
    ctx7_in_valid = 1'b0;
    ctx0_delayed_valid = 1'b0;
    ctx1_delayed_valid = 1'b0;
    ctx2_delayed_valid = 1'b0;
    ctx3_delayed_valid = 1'b0;
    ctx4_delayed_valid = 1'b0;
    ctx5_delayed_valid = 1'b0;
    ctx6_delayed_valid = 1'b0;
    ctx7_delayed_valid = 1'b0;
    lookup0_req_credit = 1'b0;
    lookup1_req_credit = 1'b0;
    lookup2_req_credit = 1'b0;
    lookup3_req_credit = 1'b0;
    counter0_req_credit = 1'b0;
    counter1_req_credit = 1'b0;
    lookup0_rsp_valid = 1'b0;
    lookup1_rsp_valid = 1'b0;
    lookup2_rsp_valid = 1'b0;
    lookup3_rsp_valid = 1'b0;
    counter0_rsp_valid = 1'b0;
    counter1_rsp_valid = 1'b0;
    engines_on = 1'b1;
    $display("rst_n and reg_rst_n asserted in cycle A = %0d at %0t", cycle, $realtime);

    // both held across several edges of both clocks, reg_rst_n released
    // first and rst_n four core cycles later; data inputs stay unknown
    repeat (RESET_REG_EDGES) @(posedge reg_clk);
    #2.0;
    reg_rst_n = 1'b1;
    $display("reg_rst_n released in cycle %s", relative(cycle));
    repeat (4) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    release_cycle = cycle;
    $display("rst_n released in cycle %s, first sampled high at the edge that ends it (k)", relative(release_cycle));

    repeat (IDLE_CYCLES) @(posedge clk);
    access_register(1'b0, 16'h8000, 'x, 32'd3);
    reads++;
    for (int address = 16'h8010; address <= 16'h801D; address++) begin
      access_register(1'b0, 16'(address), 'x, 32'h0);
      reads++;
    end
    for (int p = 0; p < 8; p++) begin
      foreach (partition_words[n]) begin
        access_register(1'b0, {4'(p), partition_words[n]}, 'x, 32'h0);
        reads++;
      end
    end

    // first transfers after reset, on the balanced port mapping
    for (int p = 0; p < 8; p++) begin
      access_register(1'b1, {4'(p), 12'h000}, 32'h1 | 32'((p / 2) << 1), 'x);
      access_register(1'b1, {4'(p), 12'h001}, 32'h1 | 32'((p / 4) << 1), 'x);
    end
    traffic_open = 1'b1;
    send_contexts({{47{8'hC5}}, 8'h03});
    traffic_open = 1'b0;
    for (int e = 0; e < 6; e++) begin
      if (requests[e] != ((e < 4) ? 2 : 4)) begin
        $display("ERROR: %0d requests on engine port %0d, expected %0d", requests[e], e, (e < 4) ? 2 : 4);
        errors++;
      end
    end
    for (int p = 0; p < 8; p++) begin
      if (contexts_out[p] != 1) begin
        $display("ERROR: %0d contexts out of partition %0d, expected one", contexts_out[p], p);
        errors++;
      end
    end
    repeat (10) @(posedge clk);

    report("bittern_eap");
    $display("registers read after reset: %0d", reads);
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
    #20000;
    $display("RESET SIM FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
