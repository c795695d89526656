// Saturating event counter that adds several events per cycle
module event_counter #(
  parameter int EVENTS = 8,
  parameter int WIDTH = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [EVENTS-1:0] events,
  input  logic              clear,
  output logic [WIDTH-1:0]  count
);

  localparam int INCREMENT_BITS = $clog2(EVENTS + 1);

  logic [INCREMENT_BITS-1:0] increment;
  logic [INCREMENT_BITS-1:0] increment_q;
  logic [WIDTH:0] sum;

  // population count
  always_comb begin
    increment = '0;
    for (int index = 0; index < EVENTS; index++) begin
      increment = increment + INCREMENT_BITS'(events[index]);
    end
  end

  assign sum = {1'b0, count} + (WIDTH + 1)'(increment_q);

  // Events are counted a cycle late to keep the adder off the event logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q <= '0;
      count <= '0;
    end else begin
      increment_q <= increment;
      if (clear) begin
        count <= '0;
      end else if (sum[WIDTH]) begin
        count <= '1;
      end else begin
        count <= sum[WIDTH-1:0];
      end
    end
  end

endmodule
