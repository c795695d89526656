// Simulation model of the kit's 128x64 register file (one read and one write port)
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  string instance_path;

  initial begin
    instance_path = $sformatf("%m");
  end

  // Stuck-at-1 bit of the instance named in the fault package
  function automatic logic [63:0] faulty(input logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (macro_faults::stuck_path == instance_path) begin
      result[macro_faults::stuck_bit] = 1'b1;
    end
    return result;
  endfunction

  // Write port, masked overwrite
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= faulty((memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in));
    end
  end

  // Read port, old data on a same-word write
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
