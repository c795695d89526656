// Opens the engine links and the config bus after the idle window
module link_timer
  import eap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic grant_enable,
  output logic access_enable
);

  // The count is 0 in cycle k+2, the first cycle out of reset. A grant reaches
  // the engine pins two cycles later, so grants open in cycle k+14 and config
  // accesses in cycle k+16.
  localparam int GRANT_OPEN = LINK_IDLE_CYCLES - 5;
  localparam int ACCESS_OPEN = LINK_IDLE_CYCLES - 3;
  localparam int COUNT_BITS = $clog2(ACCESS_OPEN + 1);

  logic [COUNT_BITS-1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      grant_enable <= 1'b0;
      access_enable <= 1'b0;
    end else begin
      if (count != COUNT_BITS'(ACCESS_OPEN)) begin
        count <= count + 1'b1;
      end
      if (count == COUNT_BITS'(GRANT_OPEN)) begin
        grant_enable <= 1'b1;
      end
      if (count == COUNT_BITS'(ACCESS_OPEN)) begin
        access_enable <= 1'b1;
      end
    end
  end

endmodule
