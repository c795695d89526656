// Memory BIST controller
//
// We run March C- on the three slot store macros in parallel, first with a solid and
// then with a checkerboard background. The read and the write of a read-write element
// go to the same word in one cycle, because the macro returns the old word on a read
// of the word being written. Read data is compared two cycles after its read, from the
// slot store's read data register, and each macro keeps a sticky fail bit.
module mbist_controller
  import eap_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         mbist_mode,
  input  logic                         mbist_start,
  input  logic                         start_write,
  output logic                         bist_read,
  output logic [SLOT_BITS-1:0]         bist_read_address,
  output logic                         bist_write,
  output logic [SLOT_BITS-1:0]         bist_write_address,
  output logic [COUNTER_DATA_BITS-1:0] bist_write_data,
  input  logic [LOOKUP_DATA_BITS-1:0]  lookup_result,
  input  logic [COUNTER_DATA_BITS-1:0] counter_result,
  output logic                         running,
  output logic                         done,
  output logic [2:0]                   fail,
  output logic                         done_pin,
  output logic                         fail_pin
);

  localparam logic [COUNTER_DATA_BITS-1:0] CHECKERBOARD = {(COUNTER_DATA_BITS / 2){2'b10}};
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // Start on a pin edge or a register write. The pin is registered first, so that it
  // drives no logic inside; its previous value resets to low, so a pin already high
  // when the reset ends starts a run.
  logic start_pin;
  logic start_pin_previous;
  logic start;

  always_ff @(posedge clk) begin
    start_pin <= mbist_start;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_pin_previous <= 1'b0;
    end else begin
      start_pin_previous <= start_pin;
    end
  end

  assign start = mbist_mode & ~running & ((start_pin & ~start_pin_previous) | start_write);

  // March sequence: w0 up, r0w1 up, r1w0 up, r0w1 down, r1w0 down, r0 up
  logic sequencing;
  logic checkerboard;
  logic [2:0] element;
  logic [SLOT_BITS-1:0] address;
  logic descending;
  logic last_address;
  logic last_element;
  logic [2:0] next_element;
  logic next_descending;

  assign descending = (element == 3'd3) | (element == 3'd4);
  assign last_address = descending ? (address == '0) : (address == '1);
  assign last_element = (element == LAST_ELEMENT);
  assign next_element = last_element ? 3'd0 : element + 3'd1;
  assign next_descending = (next_element == 3'd3) | (next_element == 3'd4);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sequencing <= 1'b0;
    end else if (start) begin
      sequencing <= 1'b1;
    end else if (sequencing && last_address && last_element) begin
      sequencing <= ~checkerboard;
    end
  end

  // Position in the sequence, loaded at the start and read only while sequencing
  always_ff @(posedge clk) begin
    if (start) begin
      checkerboard <= 1'b0;
      element <= 3'd0;
      address <= '0;
    end else if (sequencing) begin
      if (last_address) begin
        element <= next_element;
        address <= next_descending ? '1 : '0;
        if (last_element) begin
          checkerboard <= 1'b1;
        end
      end else if (descending) begin
        address <= address - 1'b1;
      end else begin
        address <= address + 1'b1;
      end
    end
  end

  // Macro ports
  logic write_value;
  logic read_value;
  logic write_flip;

  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign write_flip = write_value ^ (checkerboard & address[0]);
  assign bist_read = sequencing & (element != 3'd0);
  assign bist_write = sequencing & ~last_element;
  assign bist_read_address = address;
  assign bist_write_address = address;
  assign bist_write_data = (checkerboard ? CHECKERBOARD : '0) ^ {COUNTER_DATA_BITS{write_flip}};

  // Expected data, two cycles behind the read
  logic [1:0] check;
  logic [1:0] expect_checkerboard;
  logic [1:0] expect_flip;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check <= 2'd0;
    end else begin
      check <= {check[0], bist_read};
    end
  end

  // Read only with the check bits
  always_ff @(posedge clk) begin
    expect_checkerboard <= {expect_checkerboard[0], checkerboard};
    expect_flip <= {expect_flip[0], read_value ^ (checkerboard & address[0])};
  end

  // Compare and result
  logic [COUNTER_DATA_BITS-1:0] expected;
  logic [2:0] mismatch;

  assign expected = (expect_checkerboard[1] ? CHECKERBOARD : '0) ^ {COUNTER_DATA_BITS{expect_flip[1]}};
  assign mismatch[0] = |(lookup_result[63:0] ^ expected);
  assign mismatch[1] = |(lookup_result[127:64] ^ expected);
  assign mismatch[2] = |(counter_result ^ expected);
  assign running = sequencing | check[0] | check[1];

  logic done_next;
  logic [2:0] fail_next;

  assign done_next = start ? 1'b0 : (done | (~sequencing & ~check[0] & check[1]));
  assign fail_next = start ? 3'd0 : (check[1] ? (fail | mismatch) : fail);

  // The pins have registers of their own, which drive nothing else
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= 1'b0;
      fail <= 3'd0;
      done_pin <= 1'b0;
      fail_pin <= 1'b0;
    end else begin
      done <= done_next;
      fail <= fail_next;
      done_pin <= done_next;
      fail_pin <= |fail_next;
    end
  end

endmodule
