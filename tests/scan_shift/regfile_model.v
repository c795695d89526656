// Register file for the scan shift simulation: the 1R1W behaviour of the
// project's model without its fault and edge-count hooks, which the open
// simulator cannot compile. Any clock edge is an error, because the macro
// clocks are stopped in shift.
module fakeregfile_128x64 (rclk, ren_in, raddr_in, rdata_out, wclk, wen_in, waddr_in, wdata_in, wmask_in);
  input rclk;
  input ren_in;
  input [6:0] raddr_in;
  output reg [63:0] rdata_out;
  input wclk;
  input wen_in;
  input [6:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;

  reg [63:0] memory [0:127];

  always @(posedge wclk) begin
    if (wen_in) memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in) rdata_out <= memory[raddr_in];
  end

  always @(posedge rclk or posedge wclk) begin
    $display("ERROR: %m clocked in shift at %0t", $realtime);
  end
endmodule
