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
    instance_path = macro_faults::clean_path($sformatf("%m"));
    macro_faults::read_edges[instance_path] = 0;
    macro_faults::write_edges[instance_path] = 0;
  end

  // Stuck-at-1 bit of the instance named in the fault package
  string matched_stuck_path = "";
  bit stuck_here = 1'b0;

  function automatic logic [63:0] faulty(input logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (macro_faults::stuck_path != matched_stuck_path) begin
      matched_stuck_path = macro_faults::stuck_path;
      stuck_here = macro_faults::path_ends_with(instance_path, macro_faults::clean_path(matched_stuck_path));
    end
    if (stuck_here) begin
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

  // Clock edges, for the testbench
  always @(posedge rclk) begin
    macro_faults::read_edges[instance_path] = macro_faults::read_edges[instance_path] + 1;
  end

  always @(posedge wclk) begin
    macro_faults::write_edges[instance_path] = macro_faults::write_edges[instance_path] + 1;
  end

endmodule
