// Test control: group clocks, scan wiring across groups and BIST status.
// Group g clocks partitions 2g and 2g+1. The top's own flops have a mux of
// their own, which the layout puts at mid-spine; it selects scan_clk0 in
// shift like group 0's, so the top's flops shift with group 0.
// A chain that crosses from one group to the next passes a lockup latch on the
// earlier group's clock.
module test_control
  import eap_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reg_clk,
  input  logic [PARTITIONS/2-1:0]                  scan_clk,
  input  logic                                     test_mode,
  input  logic                                     scan_en,
  input  logic                                     rst_n,
  output logic [PARTITIONS/2-1:0]                  group_clk,
  output logic                                     core_clk,
  output logic                                     reg_domain_clk,

  // scan chains
  input  logic [SCAN_CHAINS-1:0]                   scan_in,
  output logic [SCAN_CHAINS-1:0]                   scan_out,
  output logic [PARTITIONS-1:0][SCAN_SEGMENTS-1:0] partition_scan_in,
  input  logic [PARTITIONS-1:0][SCAN_SEGMENTS-1:0] partition_scan_out,

  // memory BIST
  input  logic                                     mbist_start,
  output logic                                     partition_mbist_start,
  input  logic [PARTITIONS-1:0]                    partition_mbist_done,
  input  logic [PARTITIONS-1:0]                    partition_mbist_fail,
  output logic                                     mbist_done,
  output logic                                     mbist_fail
);

  localparam int GROUPS = PARTITIONS / 2;

  // group and register clocks
  logic shift_select;

  assign shift_select = test_mode & scan_en;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    clock_mux u_clock_mux (
      .clk0   (clk),
      .clk1   (scan_clk[g]),
      .select (shift_select),
      .clk_out(group_clk[g])
    );
  end

  clock_mux u_core_clock_mux (
    .clk0   (clk),
    .clk1   (scan_clk[0]),
    .select (shift_select),
    .clk_out(core_clk)
  );

  clock_mux u_reg_clock_mux (
    .clk0   (reg_clk),
    .clk1   (scan_clk[0]),
    .select (shift_select),
    .clk_out(reg_domain_clk)
  );

  // Chains of partitions 0 and 7 stay in one group. Partition 2g+1 feeds
  // partition 2g+2 through a latch on group g's clock.
  for (genvar c = 0; c < SCAN_SEGMENTS; c++) begin : g_chain
    assign partition_scan_in[0][c] = scan_in[c];
    assign scan_out[c] = partition_scan_out[0][c];
    assign partition_scan_in[PARTITIONS-1][c] = scan_in[(GROUPS * SCAN_SEGMENTS) + c];
    assign scan_out[(GROUPS * SCAN_SEGMENTS) + c] = partition_scan_out[PARTITIONS-1][c];

    for (genvar g = 0; g < GROUPS - 1; g++) begin : g_crossing
      localparam int CHAIN = (g + 1) * SCAN_SEGMENTS + c;

      assign partition_scan_in[2 * g + 1][c] = scan_in[CHAIN];
      assign scan_out[CHAIN] = partition_scan_out[2 * g + 2][c];

      lockup_latch u_lockup_latch (
        .clk(group_clk[g]),
        .d  (partition_scan_out[2 * g + 1][c]),
        .q  (partition_scan_in[2 * g + 2][c])
      );
    end
  end

  // The top's own chains are stitched in layout.
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

  // BIST start and status on the top's clock
  sync_2ff #(
    .WIDTH(1)
  ) u_start_sync (
    .clk  (core_clk),
    .rst_n(rst_n),
    .d    (mbist_start),
    .q    (partition_mbist_start)
  );

  // BIST status, gathered first per group in the spine above the group's two
  // partitions and then over the four groups beside the top's mux, so that no
  // path runs from a partition at one end of the spine to the middle and back
  logic [GROUPS-1:0] group_mbist_done;
  logic [GROUPS-1:0] group_mbist_fail;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      group_mbist_done <= '0;
      group_mbist_fail <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_mbist_done[g] <= partition_mbist_done[2*g] & partition_mbist_done[2*g+1];
        group_mbist_fail[g] <= partition_mbist_fail[2*g] | partition_mbist_fail[2*g+1];
      end
      mbist_done <= &group_mbist_done;
      mbist_fail <= |group_mbist_fail;
    end
  end

endmodule
