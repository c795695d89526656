// 128x64 register file with one read and one write port
module sram_128x64_1r1w (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;
  logic read_clock_enable;
  logic write_clock_enable;

  // Each macro clock edge costs energy, so both ports are clocked only when used.
  // While the chains shift, the enables come from shifting flops, so scan_en stops both clocks.
  assign read_clock_enable = read_enable & ~scan_en;
  assign write_clock_enable = write_enable & ~scan_en;

  clock_gate read_gate (
    .clk        (clk),
    .enable     (read_clock_enable),
    .test_enable(1'b0),
    .gated_clk  (read_clk)
  );

  clock_gate write_gate (
    .clk        (clk),
    .enable     (write_clock_enable),
    .test_enable(1'b0),
    .gated_clk  (write_clk)
  );

  fakeregfile_128x64 macro (
    .rclk     (read_clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (write_clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}})
  );

endmodule
