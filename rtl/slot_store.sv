// Slot store: lookup data in two macros, counter/meter data in one
module slot_store
  import eap_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         mbist_mode,
  input  logic                         mbist_write_mode,
  input  logic [LOOKUP_DATA_BITS-1:0]  lookup_rsp_data,
  input  logic [COUNTER_DATA_BITS-1:0] counter_rsp_data,
  input  logic                         lookup_write,
  input  logic [SLOT_BITS-1:0]         lookup_write_slot,
  input  logic                         counter_write,
  input  logic [SLOT_BITS-1:0]         counter_write_slot,
  input  logic                         lookup_read,
  input  logic                         counter_read,
  input  logic [SLOT_BITS-1:0]         read_slot,
  input  logic                         bist_read,
  input  logic [SLOT_BITS-1:0]         bist_read_address,
  input  logic                         bist_write,
  input  logic [SLOT_BITS-1:0]         bist_write_address,
  input  logic [COUNTER_DATA_BITS-1:0] bist_write_data,
  output logic [LOOKUP_DATA_BITS-1:0]  lookup_result,
  output logic [COUNTER_DATA_BITS-1:0] counter_result
);

  // Return data, port register then write register. Both load every cycle, so that
  // no port drives a wide enable; the macro takes the data only with its write enable.
  logic [LOOKUP_DATA_BITS-1:0] lookup_data_q;
  logic [COUNTER_DATA_BITS-1:0] counter_data_q;
  logic [LOOKUP_DATA_BITS-1:0] lookup_write_data;
  logic [COUNTER_DATA_BITS-1:0] counter_write_data;

  always_ff @(posedge clk) begin
    lookup_data_q <= lookup_rsp_data;
    counter_data_q <= counter_rsp_data;
    lookup_write_data <= lookup_data_q;
    counter_write_data <= counter_data_q;
  end

  // Macro ports, taken over by the BIST in its mode. The write port follows the
  // mode one cycle later, as each functional write follows its judgement.
  logic lookup_read_enable;
  logic counter_read_enable;
  logic [SLOT_BITS-1:0] read_address;
  logic lookup_write_enable;
  logic [SLOT_BITS-1:0] lookup_write_address;
  logic counter_write_enable;
  logic [SLOT_BITS-1:0] counter_write_address;
  logic [LOOKUP_DATA_BITS-1:0] lookup_macro_data;
  logic [COUNTER_DATA_BITS-1:0] counter_macro_data;

  assign lookup_read_enable = mbist_mode ? bist_read : lookup_read;
  assign counter_read_enable = mbist_mode ? bist_read : counter_read;
  assign read_address = mbist_mode ? bist_read_address : read_slot;
  assign lookup_write_enable = mbist_write_mode ? bist_write : lookup_write;
  assign lookup_write_address = mbist_write_mode ? bist_write_address : lookup_write_slot;
  assign counter_write_enable = mbist_write_mode ? bist_write : counter_write;
  assign counter_write_address = mbist_write_mode ? bist_write_address : counter_write_slot;
  assign lookup_macro_data = mbist_write_mode ? {2{bist_write_data}} : lookup_write_data;
  assign counter_macro_data = mbist_write_mode ? bist_write_data : counter_write_data;

  // Macros
  logic [LOOKUP_DATA_BITS-1:0] lookup_read_data;
  logic [COUNTER_DATA_BITS-1:0] counter_read_data;

  sram_128x64_1r1w lookup_low (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (lookup_read_enable),
    .read_address (read_address),
    .read_data    (lookup_read_data[63:0]),
    .write_enable (lookup_write_enable),
    .write_address(lookup_write_address),
    .write_data   (lookup_macro_data[63:0])
  );

  sram_128x64_1r1w lookup_high (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (lookup_read_enable),
    .read_address (read_address),
    .read_data    (lookup_read_data[127:64]),
    .write_enable (lookup_write_enable),
    .write_address(lookup_write_address),
    .write_data   (lookup_macro_data[127:64])
  );

  sram_128x64_1r1w counter (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (counter_read_enable),
    .read_address (read_address),
    .read_data    (counter_read_data),
    .write_enable (counter_write_enable),
    .write_address(counter_write_address),
    .write_data   (counter_macro_data)
  );

  // Read data register
  always_ff @(posedge clk) begin
    lookup_result <= lookup_read_data;
    counter_result <= counter_read_data;
  end

endmodule
