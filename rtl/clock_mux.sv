// Clock multiplexer from kit gates, clk1 when select is high.
// The select comes from static mode pins, so no glitch guard is needed.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx2_ASAP7_75t_R u_select_inverter (
    .Y(select_n),
    .A(select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .Y (clk_out),
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select)
  );

endmodule
