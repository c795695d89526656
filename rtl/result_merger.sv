// Result merge into the returning context
module result_merger
  import eap_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         ctx_delayed_valid,
  input  logic [CONTEXT_BITS-1:0]      ctx_delayed_data,
  input  logic [3:0]                   merge_status,
  input  logic                         merge_lookup,
  input  logic                         merge_counter,
  input  logic [LOOKUP_DATA_BITS-1:0]  lookup_result,
  input  logic [COUNTER_DATA_BITS-1:0] counter_result,
  input  logic [1:0]                   lookup_field,
  input  logic [2:0]                   counter_field,
  output logic                         ctx_out_valid,
  output logic [CONTEXT_BITS-1:0]      ctx_out_data,
  output logic [3:0]                   ctx_out_status
);

  localparam int LOOKUP_FIELD_BYTES = LOOKUP_DATA_BITS / 8;
  localparam int COUNTER_FIELD_BYTES = COUNTER_DATA_BITS / 8;

  // Context register
  logic delayed_valid;
  logic [CONTEXT_BITS-1:0] delayed_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delayed_valid <= 1'b0;
    end else begin
      delayed_valid <= ctx_delayed_valid;
    end
  end

  always_ff @(posedge clk) begin
    delayed_data <= ctx_delayed_data;
  end

  // Byte selection, counter/meter field first
  logic [CONTEXT_BITS-1:0] merged;

  for (genvar n = 0; n < CONTEXT_BYTES; n++) begin : g_byte
    logic counter_here;
    logic lookup_here;
    logic context_here;

    assign counter_here = merge_counter & (counter_field == 3'(n / COUNTER_FIELD_BYTES));
    assign lookup_here = merge_lookup & (lookup_field == 2'(n / LOOKUP_FIELD_BYTES)) & ~counter_here;
    assign context_here = delayed_valid & ~counter_here & ~lookup_here;
    assign merged[8*n +: 8] = ({8{counter_here}} & counter_result[8*(n % COUNTER_FIELD_BYTES) +: 8])
                            | ({8{lookup_here}} & lookup_result[8*(n % LOOKUP_FIELD_BYTES) +: 8])
                            | ({8{context_here}} & delayed_data[8*n +: 8]);
  end

  // Output registers, zero from the first edge in reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctx_out_valid <= 1'b0;
      ctx_out_data <= '0;
      ctx_out_status <= 4'd0;
    end else begin
      ctx_out_valid <= delayed_valid;
      ctx_out_data <= merged;
      ctx_out_status <= merge_status;
    end
  end

endmodule
