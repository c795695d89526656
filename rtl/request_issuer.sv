// Slot count and request pipeline
module request_issuer
  import eap_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 ctx_in_valid,
  input  logic [1:0]           ctx_in_request,
  input  logic                 lookup_enable,
  input  logic [1:0]           lookup_port,
  input  logic                 counter_enable,
  input  logic                 counter_port,
  output logic [TAG_BITS-1:0]  count,
  output logic                 issue_valid,
  output logic                 issue_lookup,
  output logic                 issue_counter,
  output logic [SLOT_BITS-1:0] issue_slot,
  output logic                 lookup_keep,
  output logic                 counter_keep,
  output logic                 lookup_req_valid,
  output logic [1:0]           lookup_req_port,
  output logic [TAG_BITS-1:0]  lookup_req_tag,
  output logic                 counter_req_valid,
  output logic                 counter_req_port,
  output logic [TAG_BITS-1:0]  counter_req_tag
);

  // Free-running count, one slot per cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

  // Stage 0: context arrival
  logic [TAG_BITS-1:0] tag_0;
  logic [1:0] lookup_port_0;
  logic counter_port_0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      issue_lookup <= 1'b0;
      issue_counter <= 1'b0;
    end else begin
      issue_valid <= ctx_in_valid;
      issue_lookup <= ctx_in_valid & ctx_in_request[0] & lookup_enable;
      issue_counter <= ctx_in_valid & ctx_in_request[1] & counter_enable;
    end
  end

  // Tag and ports are read only with a request bit, so they need no reset
  always_ff @(posedge clk) begin
    tag_0 <= count;
    lookup_port_0 <= lookup_port;
    counter_port_0 <= counter_port;
  end

  assign issue_slot = tag_0[SLOT_BITS-1:0];

  // Stage 1: key extractor first stage
  logic [TAG_BITS-1:0] tag_1;
  logic [1:0] lookup_port_1;
  logic counter_port_1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_keep <= 1'b0;
      counter_keep <= 1'b0;
    end else begin
      lookup_keep <= issue_lookup;
      counter_keep <= issue_counter;
    end
  end

  always_ff @(posedge clk) begin
    tag_1 <= tag_0;
    lookup_port_1 <= lookup_port_0;
    counter_port_1 <= counter_port_0;
  end

  // Stage 2: request ports, zero from the first edge in reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_req_valid <= 1'b0;
      lookup_req_port <= '0;
      lookup_req_tag <= '0;
      counter_req_valid <= 1'b0;
      counter_req_port <= 1'b0;
      counter_req_tag <= '0;
    end else begin
      lookup_req_valid <= lookup_keep;
      lookup_req_port <= lookup_keep ? lookup_port_1 : 2'd0;
      lookup_req_tag <= lookup_keep ? tag_1 : '0;
      counter_req_valid <= counter_keep;
      counter_req_port <= counter_keep & counter_port_1;
      counter_req_tag <= counter_keep ? tag_1 : '0;
    end
  end

endmodule
