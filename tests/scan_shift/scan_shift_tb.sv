`timescale 1ns / 1ps

// Scan shift through every chain with the staggered shift clocks
module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int GROUPS = `SCAN_GROUPS;
  localparam int MARGIN = `SCAN_MARGIN;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD = 10.0;

  // A random bit enters each chain every cycle, and each scan_out must give it
  // back exactly the traced number of flops later, with the traced polarity
  // and never X.

  // Group g's rising edge of shift cycle k comes at START + k * PERIOD + g * PERIOD / GROUPS.
  // Inputs change 1.5 ns before group 0's edge, after every group has captured,
  // and outputs are read 0.5 ns earlier, after the last group has launched.
  localparam real START = 20.0;
  localparam real DRIVE = -1.5;
  localparam real SAMPLE = PERIOD + DRIVE - 0.5;

  logic [GROUPS-1:0] scan_clk = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic mbist_mode = 1'b0;

  `include "harness.svh"

  logic [31:0] expected [CHAINS];
  int length [CHAINS];
  logic inverted [CHAINS];
  logic [CHAINS-1:0] driven [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int cycles;
  int seed;
  int activity_from;
  string activity_file;

  // Shift clocks, a quarter period apart
  for (genvar g = 0; g < GROUPS; g++) begin : g_clock
    initial begin
      #(START + g * PERIOD / GROUPS);
      forever begin
        scan_clk[g] = 1'b1;
        #(PERIOD / 2);
        scan_clk[g] = 1'b0;
        #(PERIOD / 2);
      end
    end
  end

  // Random bits, a chain a bit
  function automatic logic [CHAINS-1:0] random_word();
    logic [CHAINS-1:0] word;
    for (int c = 0; c < CHAINS; c++) begin
      word[c] = $random(seed);
    end
    return word;
  endfunction

  // Output bits compared with the input stream delayed by delay flops,
  // counting mismatches and unknown bits from the first full cycle on
  int unknown;
  int compared;

  function automatic int mismatches(int chain, int delay, logic polarity);
    int count;
    count = 0;
    unknown = 0;
    compared = 0;
    for (int k = delay - 1; k < cycles; k++) begin
      compared++;
      if (seen[k][chain] !== 1'b0 && seen[k][chain] !== 1'b1) begin
        unknown++;
        count++;
      end else if (seen[k][chain] !== (driven[k - delay + 1][chain] ^ polarity)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int longest;
    int failed;
    int errors;
    int fewest;
    int shortest;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int c = 0; c < CHAINS; c++) expected[c] = 'x;
    $readmemh(`SCAN_EXPECT, expected);
    longest = 0;
    shortest = MAX_CYCLES;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(expected[c]) || expected[c][31:1] == 0) begin
        $display("ERROR: no traced length for chain %0d in %s", c, `SCAN_EXPECT);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      length[c] = expected[c][31:1];
      inverted[c] = expected[c][0];
      if (length[c] > longest) longest = length[c];
      if (length[c] < shortest) shortest = length[c];
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR: %0d shift cycles needed, the testbench holds %0d", cycles, MAX_CYCLES);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    $display("scan shift: %0d chains, %0d to %0d flops, %0d shift clocks, %0d cycles, seed %0d",
             CHAINS, shortest, longest, GROUPS, cycles, seed);

    // Activity of the last cycles, once every chain holds random data
    if ($value$plusargs("activity=%s", activity_file)) begin
      if (!$value$plusargs("activity_cycles=%d", activity_from)) activity_from = MARGIN;
      activity_from = cycles - activity_from;
      if (activity_from < longest) begin
        $display("ERROR: activity window starts at cycle %0d, before every chain is full (%0d)", activity_from, longest);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
    end else begin
      activity_from = -1;
    end

    for (int k = 0; k < cycles; k++) begin
      #(START + k * PERIOD + DRIVE - $realtime);
      driven[k] = random_word();
      scan_in = driven[k];
      if (k == activity_from) begin
        $dumpfile(activity_file);
        dump_activity();
        $display("scan shift: activity of cycles %0d to %0d into %s from %0t", k, cycles - 1, activity_file, $realtime);
      end
      #(START + k * PERIOD + SAMPLE - $realtime);
      seen[k] = scan_out;
    end
    if (activity_from >= 0) begin
      #(START + cycles * PERIOD + DRIVE - $realtime);
      $dumpflush;
    end

    // Judge every chain against its traced length and polarity
    failed = 0;
    fewest = cycles;
    for (int c = 0; c < CHAINS; c++) begin
      errors = mismatches(c, length[c], inverted[c]);
      if (compared < fewest) fewest = compared;
      if (errors == 0 && compared >= MARGIN) begin
        $display("chain %0d length %0d inverted %0d compared %0d PASS", c, length[c], inverted[c], compared);
        continue;
      end
      failed++;
      $display("chain %0d length %0d inverted %0d compared %0d mismatches %0d unknown %0d FAIL",
               c, length[c], inverted[c], compared, errors, unknown);
      // What the chain does instead, for the diagnosis
      for (int delay = 1; delay <= cycles - MARGIN; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (mismatches(c, delay, polarity) == 0) begin
            $display("chain %0d measured length %0d inverted %0d", c, delay, polarity);
          end
        end
      end
    end
    $display("scan shift: %0d of %0d chains failed, at least %0d bits compared a chain", failed, CHAINS, fewest);
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
