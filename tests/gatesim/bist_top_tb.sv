// March C- on the 24 macros of the top netlist: a run with good macro models,
// then one run with a stuck bit in each macro in turn
module bist_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PARTITIONS = 8;
  localparam int MACROS = 3;
  localparam int RESET_REG_EDGES = 3;
  // mbist_start first sampled high to mbist_done high (Bittern-EAP interface, Test and BIST)
  localparam int DONE_LATENCY = 1544;
  localparam int DONE_SLACK = 8;
  // clock edges of each macro in one run: five of the six elements write and five read
  localparam int WRITE_EDGES = 2 * 5 * 128;
  localparam int READ_EDGES = 2 * 5 * 128;
  localparam int ACK_WAIT_EDGES = 12;
  localparam logic [11:0] MBIST_CTRL = 12'h008;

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
  logic mbist_mode = 1'b1;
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

`define IDLE_CONTEXT(p) \
    ctx``p``_in_valid = 1'b0; \
    ctx``p``_delayed_valid = 1'b0;

`define IDLE_ENGINE(port) \
    port``_req_credit = 1'b0; \
    port``_rsp_valid = 1'b0;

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
  int errors = 0;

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

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic string macro_name(int partition, int macro);
    case (macro)
      0: return $sformatf("u_partition%0d.store.lookup_low.macro", partition);
      1: return $sformatf("u_partition%0d.store.lookup_high.macro", partition);
      default: return $sformatf("u_partition%0d.store.counter.macro", partition);
    endcase
  endfunction

  // Four-phase register read on reg_clk
  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    int edges;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    edges = 0;
    while (reg_ack !== 1'b1 && edges < ACK_WAIT_EDGES) begin
      @(negedge reg_clk);
      edges++;
    end
    data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for a read of 0x%04h", address));
      data = 'x;
    end
    reg_req = 1'b0;
    reg_write = 'x;
    reg_addr = 'x;
    edges = 0;
    while (reg_ack !== 1'b0 && edges < ACK_WAIT_EDGES) begin
      @(negedge reg_clk);
      edges++;
    end
  endtask

  // One run started by the pin; bad_partition -1 for good models
  task automatic run(string label, int bad_partition, int bad_macro, string fault_path, int fault_bit);
    int start;
    int done_cycle;
    longint reads [PARTITIONS][MACROS];
    longint writes [PARTITIONS][MACROS];
    logic [31:0] status;
    logic [31:0] expected;
    string verdicts;
    int marched;

    macro_faults::stuck_path = fault_path;
    macro_faults::stuck_bit = fault_bit;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int m = 0; m < MACROS; m++) begin
        reads[p][m] = macro_faults::edges_of(macro_name(p, m), 1'b0);
        writes[p][m] = macro_faults::edges_of(macro_name(p, m), 1'b1);
      end
    end

    // raised just after an edge, so first sampled at the edge that ends this cycle
    @(posedge clk);
    #0.1;
    mbist_start = 1'b1;
    start = cycle;
    // done from an earlier run stays high until the start is taken
    while (mbist_done !== 1'b0 && cycle <= start + DONE_SLACK) begin
      @(negedge clk);
    end
    while (mbist_done !== 1'b1 && cycle <= start + DONE_LATENCY + DONE_SLACK) begin
      @(negedge clk);
      if ($isunknown({mbist_done, mbist_fail})) begin
        fail($sformatf("%s: mbist_done %b mbist_fail %b while running", label, mbist_done, mbist_fail));
      end
    end
    done_cycle = cycle;
    mbist_start = 1'b0;
    if (mbist_done !== 1'b1) begin
      fail($sformatf("%s: mbist_done not high %0d cycles after the start", label, cycle - start));
    end else if (done_cycle - start != DONE_LATENCY) begin
      fail($sformatf("%s: mbist_done high %0d cycles after the start was first sampled, not %0d", label,
                     done_cycle - start, DONE_LATENCY));
    end
    if (mbist_fail !== (bad_partition >= 0)) begin
      fail($sformatf("%s: mbist_fail is %b", label, mbist_fail));
    end

    // per macro: clock edges of the whole march, and the fail bits by register
    marched = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int m = 0; m < MACROS; m++) begin
        reads[p][m] = macro_faults::edges_of(macro_name(p, m), 1'b0) - reads[p][m];
        writes[p][m] = macro_faults::edges_of(macro_name(p, m), 1'b1) - writes[p][m];
        if (reads[p][m] != READ_EDGES || writes[p][m] != WRITE_EDGES) begin
          fail($sformatf("%s: macro %s clocked for %0d reads and %0d writes, a run has %0d and %0d", label,
                         macro_name(p, m), reads[p][m], writes[p][m], READ_EDGES, WRITE_EDGES));
        end else begin
          marched++;
        end
      end
    end
    if (bad_partition < 0) begin
      $display("%s: %0d of %0d macros clocked for exactly %0d reads and %0d writes", label, marched,
               PARTITIONS * MACROS, READ_EDGES, WRITE_EDGES);
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      read_register({4'(p), MBIST_CTRL}, status);
      expected = 32'h0702;
      if (p == bad_partition) begin
        expected = expected | 32'h4 | (32'h10 << bad_macro);
      end
      verdicts = "";
      for (int m = 0; m < MACROS; m++) begin
        verdicts = {verdicts, " ", (status[4 + m] === 1'b0) ? "pass" : (status[4 + m] === 1'b1) ? "FAIL" : "unknown"};
      end
      if (bad_partition < 0 || p == bad_partition || (status & 32'h0777) !== expected) begin
        $display("%s: partition %0d MBIST_CTRL %h, macros%s", label, p, status, verdicts);
      end
      if ((status & 32'h0777) !== expected) begin
        fail($sformatf("%s: partition %0d MBIST_CTRL reads %h, expected %h", label, p, status, expected));
      end
    end
    $display("%s: mbist_done in cycle start+%0d, mbist_fail %b", label, done_cycle - start, mbist_fail);
    repeat (5) @(posedge clk);
  endtask

  string planted;
  int planted_bit;
  int runs = 0;

  initial begin
    // +fault=NAME plants a stuck bit in the run with good models, which must then fail
    planted = "";
    planted_bit = 17;
    void'($value$plusargs("fault=%s", planted));
    void'($value$plusargs("fault_bit=%d", planted_bit));

    // both resets between edges, with the clocks running and bist mode static
    repeat (3) @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    mbist_start = 1'b0;
    `IDLE_CONTEXT(0)
    `IDLE_CONTEXT(1)
    `IDLE_CONTEXT(2)
    `IDLE_CONTEXT(3)
    `IDLE_CONTEXT(4)
    `IDLE_CONTEXT(5)
    `IDLE_CONTEXT(6)
    `IDLE_CONTEXT(7)
    `IDLE_ENGINE(lookup0)
    `IDLE_ENGINE(lookup1)
    `IDLE_ENGINE(lookup2)
    `IDLE_ENGINE(lookup3)
    `IDLE_ENGINE(counter0)
    `IDLE_ENGINE(counter1)
    repeat (RESET_REG_EDGES) @(posedge reg_clk);
    #2.0;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    if (planted != "") begin
      $display("fault planted in %s bit %0d for the run in which every macro must pass", planted, planted_bit);
    end
    run("every macro good", -1, -1, planted, planted_bit);
    runs++;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int m = 0; m < MACROS; m++) begin
        run($sformatf("stuck bit in partition %0d macro %0d", p, m), p, m, macro_name(p, m), (7 * p + 23 * m) % 64);
        runs++;
      end
    end

    $display("BIST runs %0d, macros %0d", runs, PARTITIONS * MACROS);
    $display("FIGURE bist_cycles %0d", cycle);
    if (errors == 0) begin
      $display("BIST SIM PASS");
    end else begin
      $display("BIST SIM FAIL: %0d errors", errors);
      $error("BIST simulation failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #120000;
    $display("BIST SIM FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
