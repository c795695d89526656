// Partition registers on the configuration bus
module partition_registers
  import eap_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     cfg_req,
  input  logic                     cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [DATA_BITS-1:0]     cfg_wdata,
  output logic                     cfg_ack,
  output logic [DATA_BITS-1:0]     cfg_rdata,
  output logic                     lookup_enable,
  output logic [1:0]               lookup_port,
  output logic [1:0]               lookup_field,
  output logic                     counter_enable,
  output logic                     counter_port,
  output logic [2:0]               counter_field,
  output logic [6*KEY_BYTES-1:0]   offsets,
  output logic                     start_write,
  input  logic                     bist_running,
  input  logic                     bist_done,
  input  logic [2:0]               bist_fail,
  input  logic                     late_lookup,
  input  logic                     late_counter,
  input  logic                     stray_lookup,
  input  logic                     stray_counter,
  input  logic                     align_error,
  input  logic                     lookup_late_out,
  input  logic                     counter_late_out
);

  localparam int OFFSET_WORDS = KEY_BYTES / 4;
  localparam logic [CFG_ADDR_BITS-1:0] LOOKUP_CTRL = 10'h000;
  localparam logic [CFG_ADDR_BITS-1:0] COUNTER_CTRL = 10'h001;
  localparam logic [CFG_ADDR_BITS-1:0] KEY_OFFSET0 = 10'h002;
  localparam logic [CFG_ADDR_BITS-1:0] MBIST_CTRL = 10'h008;
  localparam logic [CFG_ADDR_BITS-1:0] LATE_RETURNS = 10'h010;
  localparam logic [CFG_ADDR_BITS-1:0] STRAY_RETURNS = 10'h011;
  localparam logic [CFG_ADDR_BITS-1:0] ALIGN_ERRORS = 10'h012;
  localparam logic [CFG_ADDR_BITS-1:0] LOOKUP_LATE = 10'h013;
  localparam logic [CFG_ADDR_BITS-1:0] COUNTER_LATE = 10'h014;

  // Bus request register
  logic request;
  logic write;
  logic [CFG_ADDR_BITS-1:0] address;
  // Bits outside the register fields are never read and are removed in synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DATA_BITS-1:0] wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  // Read only with the request bit
  always_ff @(posedge clk) begin
    write <= cfg_write;
    address <= cfg_addr;
    wdata <= cfg_wdata;
  end

  logic write_access;

  assign write_access = request & write;

  // Control registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_enable <= 1'b0;
      lookup_port <= 2'd0;
      lookup_field <= 2'd0;
      counter_enable <= 1'b0;
      counter_port <= 1'b0;
      counter_field <= 3'd0;
    end else if (write_access) begin
      if (address == LOOKUP_CTRL) begin
        lookup_enable <= wdata[0];
        lookup_port <= wdata[2:1];
        lookup_field <= wdata[9:8];
      end
      if (address == COUNTER_CTRL) begin
        counter_enable <= wdata[0];
        counter_port <= wdata[1];
        counter_field <= wdata[10:8];
      end
    end
  end

  // Key and index offsets, four bytes per word
  for (genvar word = 0; word < OFFSET_WORDS; word++) begin : g_offset_word
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        offsets[24*word +: 24] <= '0;
      end else if (write_access && address == KEY_OFFSET0 + CFG_ADDR_BITS'(word)) begin
        offsets[24*word +: 6] <= wdata[5:0];
        offsets[24*word + 6 +: 6] <= wdata[13:8];
        offsets[24*word + 12 +: 6] <= wdata[21:16];
        offsets[24*word + 18 +: 6] <= wdata[29:24];
      end
    end
  end

  assign start_write = write_access & (address == MBIST_CTRL) & wdata[0];

  // Event counters, cleared by any write
  logic [15:0] late_returns;
  logic [15:0] stray_returns;
  logic [15:0] align_errors;
  logic [15:0] lookup_late;
  logic [15:0] counter_late;

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, value} + {15'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      late_returns <= '0;
      stray_returns <= '0;
      align_errors <= '0;
      lookup_late <= '0;
      counter_late <= '0;
    end else begin
      late_returns <= saturating_add(late_returns, {1'b0, late_lookup} + {1'b0, late_counter});
      stray_returns <= saturating_add(stray_returns, {1'b0, stray_lookup} + {1'b0, stray_counter});
      align_errors <= saturating_add(align_errors, {1'b0, align_error});
      lookup_late <= saturating_add(lookup_late, {1'b0, lookup_late_out});
      counter_late <= saturating_add(counter_late, {1'b0, counter_late_out});
      if (write_access && address == LATE_RETURNS) begin
        late_returns <= '0;
      end
      if (write_access && address == STRAY_RETURNS) begin
        stray_returns <= '0;
      end
      if (write_access && address == ALIGN_ERRORS) begin
        align_errors <= '0;
      end
      if (write_access && address == LOOKUP_LATE) begin
        lookup_late <= '0;
      end
      if (write_access && address == COUNTER_LATE) begin
        counter_late <= '0;
      end
    end
  end

  // Read data
  logic [DATA_BITS-1:0] read_value;

  always_comb begin
    read_value = '0;
    case (address)
      LOOKUP_CTRL: begin
        read_value[0] = lookup_enable;
        read_value[2:1] = lookup_port;
        read_value[9:8] = lookup_field;
      end
      COUNTER_CTRL: begin
        read_value[0] = counter_enable;
        read_value[1] = counter_port;
        read_value[10:8] = counter_field;
      end
      MBIST_CTRL: begin
        read_value[0] = bist_running;
        read_value[1] = bist_done;
        read_value[2] = |bist_fail;
        read_value[6:4] = bist_fail;
        read_value[10:8] = {3{bist_done}};
      end
      LATE_RETURNS: read_value[15:0] = late_returns;
      STRAY_RETURNS: read_value[15:0] = stray_returns;
      ALIGN_ERRORS: read_value[15:0] = align_errors;
      LOOKUP_LATE: read_value[15:0] = lookup_late;
      COUNTER_LATE: read_value[15:0] = counter_late;
      default: begin
        for (int word = 0; word < OFFSET_WORDS; word++) begin
          if (address == KEY_OFFSET0 + CFG_ADDR_BITS'(word)) begin
            read_value[5:0] = offsets[24*word +: 6];
            read_value[13:8] = offsets[24*word + 6 +: 6];
            read_value[21:16] = offsets[24*word + 12 +: 6];
            read_value[29:24] = offsets[24*word + 18 +: 6];
          end
        end
      end
    endcase
  end

  // Acknowledge two cycles after the request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= request;
      cfg_rdata <= (request & ~write) ? read_value : '0;
    end
  end

endmodule
