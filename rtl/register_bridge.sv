// Register port bridge from reg_clk into the core clock.
// The request level is synchronized into clk, where the handshake state takes
// the access and the access engine carries it out on the config bus. The done
// level goes back to reg_clk as the acknowledge. We reset the handshake state
// from reg_rst_n only, so an access survives a core reset and is carried out
// after it, and the core never acknowledges from its reset state.
module register_bridge
  import eap_pkg::*;
#(
  localparam int REG_ADDR_BITS = 16
) (
  // register domain
  input  logic                                     reg_clk,
  input  logic                                     reg_rst_n,
  input  logic                                     test_mode,
  input  logic                                     reg_req,
  input  logic                                     reg_write,
  input  logic [REG_ADDR_BITS-1:0]                 reg_addr,
  input  logic [DATA_BITS-1:0]                     reg_wdata,
  output logic                                     reg_ack,
  output logic [DATA_BITS-1:0]                     reg_rdata,

  // core domain, with the core reset already synchronized
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     access_enable,

  // config bus to the partitions
  output logic [PARTITIONS-1:0]                    cfg_req,
  output logic [PARTITIONS-1:0]                    cfg_write,
  output logic [PARTITIONS-1:0][CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [PARTITIONS-1:0][DATA_BITS-1:0]     cfg_wdata,
  input  logic [PARTITIONS-1:0]                    cfg_ack,
  input  logic [PARTITIONS-1:0][DATA_BITS-1:0]     cfg_rdata,

  // config bus to the top registers
  output logic                                     top_cfg_req,
  output logic                                     top_cfg_write,
  output logic [CFG_ADDR_BITS-1:0]                 top_cfg_addr,
  output logic [DATA_BITS-1:0]                     top_cfg_wdata,
  input  logic                                     top_cfg_ack,
  input  logic [DATA_BITS-1:0]                     top_cfg_rdata
);

  localparam int TARGET_BITS = REG_ADDR_BITS - 12;
  localparam int TOP_TARGET = PARTITIONS;
  localparam int TARGETS = PARTITIONS + 1;
  localparam int STAGES = PARTITIONS / 2;
  localparam int TOP_STAGE = 1;

  // register domain capture
  // The synchronizer wrapper clears on this reset asynchronously, and every
  // other flop takes it synchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic                     reg_side_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                     request_level;
  logic                     captured_write;
  logic [REG_ADDR_BITS-1:0] captured_addr;
  logic [DATA_BITS-1:0]     captured_wdata;
  logic                     done_seen;
  logic                     ack_level;
  logic [DATA_BITS-1:0]     read_level;
  logic [DATA_BITS-1:0]     read_hold;
  logic                     done;

  reset_sync u_reg_reset (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_side_rst_n)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_side_rst_n) begin
      request_level <= 1'b0;
    end else begin
      request_level <= reg_req;
    end
  end

  // Access data is used only behind a request, so it needs no reset.
  always_ff @(posedge reg_clk) begin
    if (reg_req && !request_level) begin
      captured_write <= reg_write;
      captured_addr <= reg_addr;
      captured_wdata <= reg_wdata;
    end
  end

  // acknowledge back on reg_clk
  sync_2ff #(
    .WIDTH(1)
  ) u_done_sync (
    .clk  (reg_clk),
    .rst_n(reg_side_rst_n),
    .d    (done),
    .q    (done_seen)
  );

  // read_hold does not change while done is high, so it is sampled only
  // while the synchronized done is high. The port registers clear
  // asynchronously, so the acknowledge drops as soon as reg_rst_n asserts and
  // not at the next reg_clk edge.
  always_ff @(posedge reg_clk or negedge reg_side_rst_n) begin
    if (!reg_side_rst_n) begin
      ack_level <= 1'b0;
      read_level <= '0;
    end else begin
      ack_level <= done_seen;
      read_level <= {DATA_BITS{done_seen}} & read_hold;
    end
  end

  assign reg_ack = ack_level;
  assign reg_rdata = read_level;

  // core-side handshake, reset by reg_rst_n alone
  /* verilator lint_off SYNCASYNCNET */
  logic                     handshake_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                     request_seen;
  logic                     pending;
  logic                     issued;
  logic                     access_write;
  logic [REG_ADDR_BITS-1:0] access_addr;
  logic [DATA_BITS-1:0]     access_wdata;
  logic                     new_access;
  logic                     access_start;
  logic                     complete;
  logic                     complete_taken;
  logic [DATA_BITS-1:0]     response_rdata;

  reset_sync u_handshake_reset (
    .clk      (clk),
    .rst_n_in (reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(handshake_rst_n)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(handshake_rst_n),
    .d    (request_level),
    .q    (request_seen)
  );

  assign new_access = request_seen & ~pending & ~done;
  assign complete_taken = complete & issued;

  // The captured access is copied only once the synchronized request is
  // high, and the register side holds it until the acknowledge.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      pending <= 1'b0;
      issued <= 1'b0;
      done <= 1'b0;
    end else begin
      if (new_access) begin
        pending <= 1'b1;
      end else if (complete_taken) begin
        pending <= 1'b0;
      end
      // A core reset loses the access on the bus, so it is issued again
      // once the core is out of reset.
      if (!rst_n) begin
        issued <= 1'b0;
      end else if (access_start) begin
        issued <= 1'b1;
      end else if (complete_taken) begin
        issued <= 1'b0;
      end
      if (complete_taken) begin
        done <= 1'b1;
      end else if (!request_seen) begin
        done <= 1'b0;
      end
    end
  end

  // access data and read data, used only while pending or done
  always_ff @(posedge clk) begin
    if (new_access) begin
      access_write <= captured_write;
      access_addr <= captured_addr;
      access_wdata <= captured_wdata;
    end
    if (complete_taken) begin
      read_hold <= response_rdata;
    end
  end

  // Access engine, reset by the core reset. A completion that arrives after
  // reg_rst_n has cleared the handshake is not taken, so that access is done
  // once and never acknowledged.
  logic                     busy;
  logic [TARGET_BITS-1:0]   target;
  logic [TARGETS-1:0]       select;
  logic [TARGETS-1:0]       launch_select;
  logic                     local_ack;
  logic                     launch_write;
  logic [CFG_ADDR_BITS-1:0] launch_addr;
  logic [DATA_BITS-1:0]     launch_wdata;
  logic                     response_ack;

  assign access_start = pending & ~issued & ~busy & access_enable;
  assign target = access_addr[REG_ADDR_BITS-1 -: TARGET_BITS];

  // Address bits 11 and 10 are ignored in a partition but not in the top.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_select
    assign select[p] = access_start & (target == TARGET_BITS'(p));
  end
  assign select[TOP_TARGET] = access_start & (target == TARGET_BITS'(TOP_TARGET)) & (access_addr[11:10] == 2'b00);

  assign complete = busy & (response_ack | local_ack);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      launch_select <= '0;
      local_ack <= 1'b0;
    end else begin
      if (access_start) begin
        busy <= 1'b1;
      end else if (complete) begin
        busy <= 1'b0;
      end
      launch_select <= select;
      local_ack <= access_start & ~|select;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      launch_write <= access_write;
      launch_addr <= access_addr[CFG_ADDR_BITS-1:0];
      launch_wdata <= access_wdata;
    end
  end

  // spine stages, one above each partition pair
  logic [STAGES-1:0]                    stage_write;
  logic [STAGES-1:0][CFG_ADDR_BITS-1:0] stage_addr;
  logic [STAGES-1:0][DATA_BITS-1:0]     stage_wdata;

  always_ff @(posedge clk) begin
    stage_write[0] <= launch_write;
    stage_addr[0] <= launch_addr;
    stage_wdata[0] <= launch_wdata;
    for (int g = 1; g < STAGES; g++) begin
      stage_write[g] <= stage_write[g - 1];
      stage_addr[g] <= stage_addr[g - 1];
      stage_wdata[g] <= stage_wdata[g - 1];
    end
  end

  // Each request bit travels as far as its target's stage, so it meets the
  // address and data there.
  for (genvar t = 0; t < TARGETS; t++) begin : g_request
    localparam int STAGE = (t == TOP_TARGET) ? TOP_STAGE : t / 2;
    logic [STAGE:0] chain;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chain <= '0;
      end else begin
        chain[0] <= launch_select[t];
        for (int d = 1; d <= STAGE; d++) begin
          chain[d] <= chain[d - 1];
        end
      end
    end

    if (t == TOP_TARGET) begin : g_top
      assign top_cfg_req = chain[STAGE];
      assign top_cfg_write = stage_write[STAGE];
      assign top_cfg_addr = stage_addr[STAGE];
      assign top_cfg_wdata = stage_wdata[STAGE];
    end else begin : g_partition
      assign cfg_req[t] = chain[STAGE];
      assign cfg_write[t] = stage_write[STAGE];
      assign cfg_addr[t] = stage_addr[STAGE];
      assign cfg_wdata[t] = stage_wdata[STAGE];
    end
  end

  // Acknowledge and read data are OR-reduced stage by stage toward the west
  // end. Every target keeps its read data at zero while it does not ack. The
  // read data needs no reset because it flushes out within STAGES cycles,
  // long before the first access after reset.
  logic [STAGES-1:0]                back_ack;
  logic [STAGES-1:0][DATA_BITS-1:0] back_rdata;
  logic [STAGES-1:0]                east_ack;
  logic [STAGES-1:0][DATA_BITS-1:0] east_rdata;

  assign east_ack = {1'b0, back_ack[STAGES-1:1]};
  assign east_rdata = {{DATA_BITS{1'b0}}, back_rdata[STAGES-1:1]};

  for (genvar g = 0; g < STAGES; g++) begin : g_gather
    localparam logic HAS_TOP = g == TOP_STAGE;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        back_ack[g] <= 1'b0;
      end else begin
        back_ack[g] <= east_ack[g] | cfg_ack[2 * g] | cfg_ack[2 * g + 1] | (HAS_TOP & top_cfg_ack);
      end
    end

    always_ff @(posedge clk) begin
      back_rdata[g] <= east_rdata[g] | cfg_rdata[2 * g] | cfg_rdata[2 * g + 1] | ({DATA_BITS{HAS_TOP}} & top_cfg_rdata);
    end
  end

  assign response_ack = back_ack[0];
  assign response_rdata = back_rdata[0];

endmodule
