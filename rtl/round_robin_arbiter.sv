// Round-robin arbiter with a one-hot grant, for two requesters or more
module round_robin_arbiter #(
  parameter int REQUESTERS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:1] mask_bits;
  logic [REQUESTERS-1:0] priority_mask;
  logic [REQUESTERS-1:1] next_mask;
  logic [REQUESTERS-1:0] masked_request;
  logic [REQUESTERS-1:0] masked_grant;
  logic [REQUESTERS-1:0] plain_grant;

  // Requester 0 is never above a grant, so its mask bit is always 0.
  assign priority_mask = {mask_bits, 1'b0};
  assign masked_request = request & priority_mask;

  // lowest requester, above the last grant first
  for (genvar index = 0; index < REQUESTERS; index++) begin : g_pick
    localparam logic [REQUESTERS-1:0] BELOW = REQUESTERS'((1 << index) - 1);
    assign masked_grant[index] = masked_request[index] & ~|(masked_request & BELOW);
    assign plain_grant[index] = request[index] & ~|(request & BELOW);
  end

  // requesters above this grant go first next time
  for (genvar index = 1; index < REQUESTERS; index++) begin : g_mask
    localparam logic [REQUESTERS-1:0] BELOW = REQUESTERS'((1 << index) - 1);
    assign next_mask[index] = |(grant & BELOW);
  end

  assign grant = |masked_request ? masked_grant : plain_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_bits <= '0;
    end else if (|request) begin
      mask_bits <= next_mask;
    end
  end

endmodule
