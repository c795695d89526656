// First-in first-out queue of registers
module register_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             full,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic write_enable;
  logic read_enable;

  // a push into a full queue and a pop of an empty one are ignored
  assign write_enable = push & ~full;
  assign read_enable = pop & head_valid;

  assign full = count == (POINTER_BITS + 1)'(DEPTH);
  assign head_valid = count != '0;
  assign head_data = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (write_enable) begin
      entries[write_pointer] <= push_data;
    end
  end

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write_enable);
      read_pointer <= read_pointer + POINTER_BITS'(read_enable);
      count <= count + (POINTER_BITS + 1)'(write_enable) - (POINTER_BITS + 1)'(read_enable);
    end
  end

endmodule
