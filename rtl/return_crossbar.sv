// Return crossbar from the engine ports to the partitions
module return_crossbar
  import eap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic grant_enable,

  // engine ports
  input  logic [LOOKUP_PORTS-1:0]                      lookup_port_valid,
  input  logic [LOOKUP_PORTS-1:0][PORT_TAG_BITS-1:0]   lookup_port_tag,
  input  logic [LOOKUP_PORTS-1:0][LOOKUP_DATA_BITS-1:0] lookup_port_data,
  output logic [LOOKUP_PORTS-1:0]                      lookup_port_credit,
  input  logic [COUNTER_PORTS-1:0]                     counter_port_valid,
  input  logic [COUNTER_PORTS-1:0][PORT_TAG_BITS-1:0]  counter_port_tag,
  input  logic [COUNTER_PORTS-1:0][COUNTER_DATA_BITS-1:0] counter_port_data,
  output logic [COUNTER_PORTS-1:0]                     counter_port_credit,

  // partition returns
  output logic [PARTITIONS-1:0]                        lookup_rsp_valid,
  output logic [PARTITIONS-1:0][TAG_BITS-1:0]          lookup_rsp_tag,
  output logic [PARTITIONS-1:0][LOOKUP_DATA_BITS-1:0]  lookup_rsp_data,
  output logic [PARTITIONS-1:0]                        counter_rsp_valid,
  output logic [PARTITIONS-1:0][TAG_BITS-1:0]          counter_rsp_tag,
  output logic [PARTITIONS-1:0][COUNTER_DATA_BITS-1:0] counter_rsp_data
);

  return_switch #(
    .PORTS(LOOKUP_PORTS),
    .WIDTH(LOOKUP_DATA_BITS)
  ) u_lookup_switch (
    .clk         (clk),
    .rst_n       (rst_n),
    .grant_enable(grant_enable),
    .port_valid  (lookup_port_valid),
    .port_tag    (lookup_port_tag),
    .port_data   (lookup_port_data),
    .port_credit (lookup_port_credit),
    .rsp_valid   (lookup_rsp_valid),
    .rsp_tag     (lookup_rsp_tag),
    .rsp_data    (lookup_rsp_data)
  );

  return_switch #(
    .PORTS(COUNTER_PORTS),
    .WIDTH(COUNTER_DATA_BITS)
  ) u_counter_switch (
    .clk         (clk),
    .rst_n       (rst_n),
    .grant_enable(grant_enable),
    .port_valid  (counter_port_valid),
    .port_tag    (counter_port_tag),
    .port_data   (counter_port_data),
    .port_credit (counter_port_credit),
    .rsp_valid   (counter_rsp_valid),
    .rsp_tag     (counter_rsp_tag),
    .rsp_data    (counter_rsp_data)
  );

endmodule
