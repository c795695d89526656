// March C- on the three macros of the partition netlist: a run with good
// macro models, then one run with a stuck bit in each macro in turn
module bist_partition_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 20;
  // both backgrounds of March C-: 2 x 6 elements x 128 words, and the last compare
  localparam int RUN_CYCLES = 1538;
  // pin first sampled high to mbist_done: start register, run and output register,
  // that is the interface's 1,544 less the top's start synchronizer and two status registers
  localparam int DONE_LATENCY = RUN_CYCLES + 2;
  localparam int DONE_SLACK = 8;
  // clock edges of each macro in one run: five of the six elements write and five read
  localparam int WRITE_EDGES = 2 * 5 * 128;
  localparam int READ_EDGES = 2 * 5 * 128;
  localparam int ACK_WAIT = 10;
  localparam logic [9:0] MBIST_CTRL = 10'h008;

  // Ports: everything but the clock and the static mode pins starts unknown
  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_mode = 1'b1;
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

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic string macro_name(int macro);
    case (macro)
      0: return "store.lookup_low.macro";
      1: return "store.lookup_high.macro";
      default: return "store.counter.macro";
    endcase
  endfunction

  task automatic read_register(logic [9:0] address, output logic [31:0] data);
    int waited;
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_write = 'x;
    cfg_addr = 'x;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < ACK_WAIT) begin
      @(negedge clk);
      waited++;
    end
    data = cfg_rdata;
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for a read of 0x%03h", address));
      data = 'x;
    end
  endtask

  // One run started by the pin; bad_macro -1 for good models
  task automatic run(string label, int bad_macro, string fault_path, int fault_bit);
    int start;
    int done_cycle;
    longint reads [3];
    longint writes [3];
    logic [31:0] status;
    logic [31:0] expected;

    macro_faults::stuck_path = fault_path;
    macro_faults::stuck_bit = fault_bit;
    for (int m = 0; m < 3; m++) begin
      reads[m] = macro_faults::edges_of(macro_name(m), 1'b0);
      writes[m] = macro_faults::edges_of(macro_name(m), 1'b1);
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
    while (mbist_done !== 1'b1 && cycle <= start + RUN_CYCLES + DONE_SLACK) begin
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

    // per macro: clock edges of the whole march, and the fail bits by register
    for (int m = 0; m < 3; m++) begin
      reads[m] = macro_faults::edges_of(macro_name(m), 1'b0) - reads[m];
      writes[m] = macro_faults::edges_of(macro_name(m), 1'b1) - writes[m];
      if (reads[m] != READ_EDGES || writes[m] != WRITE_EDGES) begin
        fail($sformatf("%s: macro %s clocked for %0d reads and %0d writes, a run has %0d and %0d", label,
                       macro_name(m), reads[m], writes[m], READ_EDGES, WRITE_EDGES));
      end
    end
    read_register(MBIST_CTRL, status);
    expected = 32'h0702;
    if (bad_macro >= 0) begin
      expected = expected | 32'h4 | (32'h10 << bad_macro);
    end
    for (int m = 0; m < 3; m++) begin
      $display("%s: macro %0d (%s) %s, %0d read and %0d write edges", label, m, macro_name(m),
               (status[4 + m] === 1'b0) ? "pass" : (status[4 + m] === 1'b1) ? "FAIL" : "unknown", reads[m], writes[m]);
    end
    $display("%s: mbist_done in cycle start+%0d, mbist_fail %b, MBIST_CTRL %h", label, done_cycle - start, mbist_fail,
             status);
    if ((status & 32'h0777) !== expected) begin
      fail($sformatf("%s: MBIST_CTRL reads %h, expected %h", label, status, expected));
    end
    if (mbist_fail !== (bad_macro >= 0)) begin
      fail($sformatf("%s: mbist_fail is %b", label, mbist_fail));
    end
    repeat (5) @(posedge clk);
  endtask

  string planted;
  int planted_bit;

  initial begin
    // +fault=NAME plants a stuck bit in the run with good models, which must then fail
    planted = "";
    planted_bit = 17;
    void'($value$plusargs("fault=%s", planted));
    void'($value$plusargs("fault_bit=%d", planted_bit));

    // core reset between edges, with the clock running and bist mode static
    repeat (3) @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    mbist_start = 1'b0;
    ctx_in_valid = 1'b0;
    ctx_delayed_valid = 1'b0;
    lookup_rsp_valid = 1'b0;
    counter_rsp_valid = 1'b0;
    cfg_req = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    if (planted != "") begin
      $display("fault planted in %s bit %0d for the run in which every macro must pass", planted, planted_bit);
    end
    run("every macro good", -1, planted, planted_bit);
    for (int m = 0; m < 3; m++) begin
      run($sformatf("stuck bit in macro %0d", m), m, macro_name(m), 5 + 21 * m);
    end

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
    #10000;
    $display("BIST SIM FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
