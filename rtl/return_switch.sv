// Return switch for one kind of result.
// Each engine port has an input register at the pin and a return buffer at
// mid-spine. Each partition takes one return per cycle, round-robin over the
// buffer heads whose tag names it, and every pop sends one credit pulse back
// to the engine through a mid-spine register and a register at the pin.
module return_switch
  import eap_pkg::*;
#(
  parameter int PORTS = 4,
  parameter int WIDTH = 128
) (
  input  logic clk,
  input  logic rst_n,
  input  logic grant_enable,

  // engine ports
  input  logic [PORTS-1:0]                     port_valid,
  input  logic [PORTS-1:0][PORT_TAG_BITS-1:0]  port_tag,
  input  logic [PORTS-1:0][WIDTH-1:0]          port_data,
  output logic [PORTS-1:0]                     port_credit,

  // partition returns
  output logic [PARTITIONS-1:0]                rsp_valid,
  output logic [PARTITIONS-1:0][TAG_BITS-1:0]  rsp_tag,
  output logic [PARTITIONS-1:0][WIDTH-1:0]     rsp_data
);

  localparam int ENTRY_BITS = PORT_TAG_BITS + WIDTH;

  // input registers at the pins
  logic [PORTS-1:0]                    input_valid;
  logic [PORTS-1:0][PORT_TAG_BITS-1:0] input_tag;
  logic [PORTS-1:0][WIDTH-1:0]         input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_tag <= port_tag;
    input_data <= port_data;
  end

  // Return buffers. The engine sends only against return credits, so a
  // return that finds its buffer full comes from a faulty engine and is lost.
  logic [PORTS-1:0]                    buffer_head_valid;
  logic [PORTS-1:0][ENTRY_BITS-1:0]    buffer_head;
  logic [PORTS-1:0][PARTITION_BITS-1:0] head_partition;
  logic [PORTS-1:0][TAG_BITS-1:0]      head_tag;
  logic [PORTS-1:0][WIDTH-1:0]         head_data;
  logic [PORTS-1:0]                    buffer_pop;

  for (genvar port = 0; port < PORTS; port++) begin : g_buffer
    logic unused_full;

    register_queue #(
      .WIDTH(ENTRY_BITS),
      .DEPTH(CREDIT_DEPTH)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (input_valid[port]),
      .push_data ({input_tag[port], input_data[port]}),
      .pop       (buffer_pop[port]),
      .full      (unused_full),
      .head_valid(buffer_head_valid[port]),
      .head_data (buffer_head[port])
    );

    assign head_partition[port] = buffer_head[port][ENTRY_BITS-1 -: PARTITION_BITS];
    assign head_tag[port] = buffer_head[port][WIDTH +: TAG_BITS];
    assign head_data[port] = buffer_head[port][WIDTH-1:0];
  end

  // per-partition arbiters
  logic [PARTITIONS-1:0][PORTS-1:0] request;
  logic [PARTITIONS-1:0][PORTS-1:0] grant;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    for (genvar port = 0; port < PORTS; port++) begin : g_port
      assign request[p][port] = grant_enable & buffer_head_valid[port] & (head_partition[port] == PARTITION_BITS'(p));
    end

    round_robin_arbiter #(
      .REQUESTERS(PORTS)
    ) u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(request[p]),
      .grant  (grant[p])
    );
  end

  always_comb begin
    buffer_pop = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      buffer_pop = buffer_pop | grant[p];
    end
  end

  // granted heads toward the partitions
  logic [PARTITIONS-1:0]               select_valid;
  logic [PARTITIONS-1:0][TAG_BITS-1:0] select_tag;
  logic [PARTITIONS-1:0][WIDTH-1:0]    select_data;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      select_valid[p] = |grant[p];
      select_tag[p] = '0;
      select_data[p] = '0;
      for (int port = 0; port < PORTS; port++) begin
        select_tag[p] = select_tag[p] | ({TAG_BITS{grant[p][port]}} & head_tag[port]);
        select_data[p] = select_data[p] | ({WIDTH{grant[p][port]}} & head_data[port]);
      end
    end
  end

  // Output registers sit at mid-spine and spine registers above each
  // partition. Data registers need no reset because nothing is granted
  // during reset.
  logic [PARTITIONS-1:0]               output_valid;
  logic [PARTITIONS-1:0][TAG_BITS-1:0] output_tag;
  logic [PARTITIONS-1:0][WIDTH-1:0]    output_data;
  logic [PORTS-1:0]                    credit_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= '0;
      rsp_valid <= '0;
      credit_pulse <= '0;
      port_credit <= '0;
    end else begin
      output_valid <= select_valid;
      rsp_valid <= output_valid;
      credit_pulse <= buffer_pop;
      port_credit <= credit_pulse;
    end
  end

  always_ff @(posedge clk) begin
    output_tag <= select_tag;
    output_data <= select_data;
    rsp_tag <= output_tag;
    rsp_data <= output_data;
  end

endmodule
