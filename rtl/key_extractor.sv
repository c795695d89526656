// Key extractor
//
// Each of the 20 key bytes is picked from a window of OFFSETS context bytes that starts
// at start(b) = floor(b * (48 - OFFSETS) / 19), and an offset at or past the window
// gives a zero byte. The selection is split over two stages: the first picks one byte
// per 32-byte part of the window with the offset's low five bits, the second picks the
// part with bit 5 and clears bytes that are out of range or belong to no request.
module key_extractor
  import eap_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic [CONTEXT_BITS-1:0] ctx_in_data,
  input  logic [6*KEY_BYTES-1:0]  offsets,
  input  logic                    lookup_keep,
  input  logic                    counter_keep,
  output logic [KEY_BITS-1:0]     lookup_key,
  output logic [INDEX_BITS-1:0]   counter_index
);

  localparam int PART_BYTES = 32;
  localparam int PARTS = (OFFSETS + PART_BYTES - 1) / PART_BYTES;
  localparam int LOOKUP_BYTES = KEY_BITS / 8;

  // Context register
  logic [CONTEXT_BITS-1:0] context_bits;

  always_ff @(posedge clk) begin
    context_bits <= ctx_in_data;
  end

  logic [KEY_BYTES-1:0][7:0] key_byte;

  for (genvar b = 0; b < KEY_BYTES; b++) begin : g_byte
    localparam int START = b * (CONTEXT_BYTES - OFFSETS) / (KEY_BYTES - 1);

    logic [5:0] offset;
    logic [PARTS-1:0][PART_BYTES-1:0][7:0] window;
    logic [PARTS-1:0][7:0] candidate;
    logic in_range;

    assign offset = offsets[6*b +: 6];

    // Window bytes, zero past the window's end
    for (genvar part = 0; part < PARTS; part++) begin : g_part
      for (genvar position = 0; position < PART_BYTES; position++) begin : g_position
        if (part * PART_BYTES + position < OFFSETS) begin : g_inside
          assign window[part][position] = context_bits[8*(START + part*PART_BYTES + position) +: 8];
        end else begin : g_outside
          assign window[part][position] = 8'd0;
        end
      end
    end

    // Stage 1: one byte per part
    for (genvar part = 0; part < PARTS; part++) begin : g_stage1
      always_ff @(posedge clk) begin
        candidate[part] <= window[part][offset[4:0]];
      end
    end

    always_ff @(posedge clk) begin
      in_range <= (offset < 6'(OFFSETS));
    end

    // Stage 2: part select and range check
    if (PARTS > 1) begin : g_two_parts
      logic part_select;

      always_ff @(posedge clk) begin
        part_select <= offset[5];
      end

      assign key_byte[b] = in_range ? candidate[part_select] : 8'd0;
    end else begin : g_one_part
      assign key_byte[b] = in_range ? candidate[0] : 8'd0;
    end
  end

  // Output registers, zero without a request and from the first edge in reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_key <= '0;
      counter_index <= '0;
    end else begin
      for (int b = 0; b < LOOKUP_BYTES; b++) begin
        lookup_key[8*b +: 8] <= lookup_keep ? key_byte[b] : 8'd0;
      end
      for (int b = LOOKUP_BYTES; b < KEY_BYTES; b++) begin
        counter_index[8*(b - LOOKUP_BYTES) +: 8] <= counter_keep ? key_byte[b] : 8'd0;
      end
    end
  end

endmodule
