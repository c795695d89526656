// Shift mode clocking in the RTL: with clk and reg_clk stopped, each group's
// partitions move on their own scan clock alone, and the register port on scan_clk0
module shift_clock_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import eap_tb_pkg::*;

  localparam int GROUPS = PARTITIONS / 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [GROUPS-1:0] scan_clk = '0;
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
  logic lookup_rsp_credit [LOOKUP_PORTS];
  logic counter_req_valid [COUNTER_PORTS];
  logic [12:0] counter_req_tag [COUNTER_PORTS];
  logic [31:0] counter_req_index [COUNTER_PORTS];
  logic counter_rsp_credit [COUNTER_PORTS];

  bittern_eap dut (
    .ctx0_in_valid(ctx_in_valid[0]), .ctx0_in_data(ctx_in_data[0]),
    .ctx0_delayed_valid(ctx_delayed_valid[0]), .ctx0_delayed_data(ctx_delayed_data[0]),
    .ctx0_out_valid(ctx_out_valid[0]), .ctx0_out_data(ctx_out_data[0]), .ctx0_out_status(ctx_out_status[0]),
    .ctx1_in_valid(ctx_in_valid[1]), .ctx1_in_data(ctx_in_data[1]),
    .ctx1_delayed_valid(ctx_delayed_valid[1]), .ctx1_delayed_data(ctx_delayed_data[1]),
    .ctx1_out_valid(ctx_out_valid[1]), .ctx1_out_data(ctx_out_data[1]), .ctx1_out_status(ctx_out_status[1]),
    .ctx2_in_valid(ctx_in_valid[2]), .ctx2_in_data(ctx_in_data[2]),
    .ctx2_delayed_valid(ctx_delayed_valid[2]), .ctx2_delayed_data(ctx_delayed_data[2]),
    .ctx2_out_valid(ctx_out_valid[2]), .ctx2_out_data(ctx_out_data[2]), .ctx2_out_status(ctx_out_status[2]),
    .ctx3_in_valid(ctx_in_valid[3]), .ctx3_in_data(ctx_in_data[3]),
    .ctx3_delayed_valid(ctx_delayed_valid[3]), .ctx3_delayed_data(ctx_delayed_data[3]),
    .ctx3_out_valid(ctx_out_valid[3]), .ctx3_out_data(ctx_out_data[3]), .ctx3_out_status(ctx_out_status[3]),
    .ctx4_in_valid(ctx_in_valid[4]), .ctx4_in_data(ctx_in_data[4]),
    .ctx4_delayed_valid(ctx_delayed_valid[4]), .ctx4_delayed_data(ctx_delayed_data[4]),
    .ctx4_out_valid(ctx_out_valid[4]), .ctx4_out_data(ctx_out_data[4]), .ctx4_out_status(ctx_out_status[4]),
    .ctx5_in_valid(ctx_in_valid[5]), .ctx5_in_data(ctx_in_data[5]),
    .ctx5_delayed_valid(ctx_delayed_valid[5]), .ctx5_delayed_data(ctx_delayed_data[5]),
    .ctx5_out_valid(ctx_out_valid[5]), .ctx5_out_data(ctx_out_data[5]), .ctx5_out_status(ctx_out_status[5]),
    .ctx6_in_valid(ctx_in_valid[6]), .ctx6_in_data(ctx_in_data[6]),
    .ctx6_delayed_valid(ctx_delayed_valid[6]), .ctx6_delayed_data(ctx_delayed_data[6]),
    .ctx6_out_valid(ctx_out_valid[6]), .ctx6_out_data(ctx_out_data[6]), .ctx6_out_status(ctx_out_status[6]),
    .ctx7_in_valid(ctx_in_valid[7]), .ctx7_in_data(ctx_in_data[7]),
    .ctx7_delayed_valid(ctx_delayed_valid[7]), .ctx7_delayed_data(ctx_delayed_data[7]),
    .ctx7_out_valid(ctx_out_valid[7]), .ctx7_out_data(ctx_out_data[7]), .ctx7_out_status(ctx_out_status[7]),
    .lookup0_req_valid(lookup_req_valid[0]), .lookup0_req_tag(lookup_req_tag[0]), .lookup0_req_key(lookup_req_key[0]),
    .lookup0_req_credit(1'b0), .lookup0_rsp_valid(1'b0), .lookup0_rsp_tag(13'h0), .lookup0_rsp_data(128'h0),
    .lookup0_rsp_credit(lookup_rsp_credit[0]),
    .lookup1_req_valid(lookup_req_valid[1]), .lookup1_req_tag(lookup_req_tag[1]), .lookup1_req_key(lookup_req_key[1]),
    .lookup1_req_credit(1'b0), .lookup1_rsp_valid(1'b0), .lookup1_rsp_tag(13'h0), .lookup1_rsp_data(128'h0),
    .lookup1_rsp_credit(lookup_rsp_credit[1]),
    .lookup2_req_valid(lookup_req_valid[2]), .lookup2_req_tag(lookup_req_tag[2]), .lookup2_req_key(lookup_req_key[2]),
    .lookup2_req_credit(1'b0), .lookup2_rsp_valid(1'b0), .lookup2_rsp_tag(13'h0), .lookup2_rsp_data(128'h0),
    .lookup2_rsp_credit(lookup_rsp_credit[2]),
    .lookup3_req_valid(lookup_req_valid[3]), .lookup3_req_tag(lookup_req_tag[3]), .lookup3_req_key(lookup_req_key[3]),
    .lookup3_req_credit(1'b0), .lookup3_rsp_valid(1'b0), .lookup3_rsp_tag(13'h0), .lookup3_rsp_data(128'h0),
    .lookup3_rsp_credit(lookup_rsp_credit[3]),
    .counter0_req_valid(counter_req_valid[0]), .counter0_req_tag(counter_req_tag[0]),
    .counter0_req_index(counter_req_index[0]), .counter0_req_credit(1'b0), .counter0_rsp_valid(1'b0),
    .counter0_rsp_tag(13'h0), .counter0_rsp_data(64'h0), .counter0_rsp_credit(counter_rsp_credit[0]),
    .counter1_req_valid(counter_req_valid[1]), .counter1_req_tag(counter_req_tag[1]),
    .counter1_req_index(counter_req_index[1]), .counter1_req_credit(1'b0), .counter1_rsp_valid(1'b0),
    .counter1_rsp_tag(13'h0), .counter1_rsp_data(64'h0), .counter1_rsp_credit(counter_rsp_credit[1]),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_clk0(scan_clk[0]), .scan_clk1(scan_clk[1]), .scan_clk2(scan_clk[2]), .scan_clk3(scan_clk[3]),
    .scan_in(scan_in), .scan_out(scan_out),
    .mbist_mode(mbist_mode), .mbist_start(mbist_start), .mbist_done(mbist_done), .mbist_fail(mbist_fail)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR (%0t): %s", $realtime, message);
  endfunction

  // One 10 ns period of the chosen scan clocks, rising edges 2.5 ns apart by group
  task automatic pulse(logic [GROUPS-1:0] groups);
    for (int g = 0; g < GROUPS; g++) begin
      fork
        automatic int group = g;
        begin
          #(2.5 * group);
          scan_clk[group] = groups[group];
          #5.0;
          scan_clk[group] = 1'b0;
        end
      join_none
    end
    #10.0;
  endtask

  function automatic context_t pattern(int p, int g);
    context_t data;
    for (int w = 0; w < 12; w++) begin
      data[32 * w +: 32] = 32'hA5A5_0000 ^ (p << 8) ^ (g << 4) ^ w;
    end
    return data;
  endfunction

  // contexts on every partition's ctx<p>_delayed, or on group g's alone
  task automatic hold_contexts(bit valid, int g, bit group_only = 1'b0);
    for (int p = 0; p < PARTITIONS; p++) begin
      ctx_delayed_valid[p] = valid && (!group_only || p / 2 == g);
      ctx_delayed_data[p] = ctx_delayed_valid[p] ? pattern(p, g) : '0;
    end
  endtask

  initial begin
    logic [31:0] data;
    int edges;
    for (int p = 0; p < PARTITIONS; p++) begin
      ctx_in_valid[p] = 1'b0;
      ctx_in_data[p] = '0;
    end
    hold_contexts(1'b0, 0);
    #20.0;

    // test_mode bypasses the reset synchronizers, so the resets act on the scan clocks
    repeat (4) pulse('1);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) pulse('1);

    // a context on ctx<p>_delayed leaves two clocks of its own group later
    for (int g = 0; g < GROUPS; g++) begin
      hold_contexts(1'b1, g, 1'b1);
      for (int other = 0; other < GROUPS; other++) begin
        if (other != g) begin
          repeat (3) pulse(GROUPS'(1) << other);
        end
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        if (ctx_out_valid[p] !== 1'b0) begin
          fail($sformatf("ctx%0d_out valid after pulses of the other groups' scan clocks only (context on group %0d)", p, g));
        end
      end
      hold_contexts(1'b0, g);
      repeat (3) pulse('1);
      hold_contexts(1'b1, g);
      repeat (2) pulse(GROUPS'(1) << g);
      for (int p = 0; p < PARTITIONS; p++) begin
        if (p / 2 == g) begin
          if (ctx_out_valid[p] !== 1'b1 || ctx_out_data[p] !== pattern(p, g)) begin
            fail($sformatf("ctx%0d_out did not carry its context after two scan_clk%0d pulses", p, g));
          end
        end else if (ctx_out_valid[p] !== 1'b0) begin
          fail($sformatf("ctx%0d_out moved on scan_clk%0d, which is not its group's clock", p, g));
        end
      end
      hold_contexts(1'b0, g);
      repeat (3) pulse('1);
    end

    // the register port and the top follow scan_clk0: a read of MAX_WAIT completes on
    // the scan clocks alone, and not while scan_clk0 is still
    reg_addr = 16'h8000;
    reg_req = 1'b1;
    repeat (20) pulse(4'b1110);
    if (reg_ack !== 1'b0) begin
      fail("reg_ack rose without scan_clk0");
    end
    edges = 0;
    while (reg_ack !== 1'b1 && edges < 40) begin
      pulse('1);
      edges++;
    end
    if (reg_ack !== 1'b1 || reg_rdata !== 32'd3) begin
      fail($sformatf("register read on the scan clocks: reg_ack %b after %0d scan_clk0 edges, data %08x, expected 3",
                     reg_ack, edges, reg_rdata));
    end
    reg_req = 1'b0;
    repeat (10) pulse('1);
    $display("register read on the scan clocks acknowledged after %0d scan_clk0 edges", edges);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #100000.0;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
