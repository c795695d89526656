// Request queue that also tracks how long each entry has waited.
// Every entry carries a stamp, the top's count in its first cycle in the
// queue, and two flags per wait limit: whether its wait is within that limit
// in this cycle, and whether it will still be in the next. Both are worked out
// one cycle ahead, so the arbiters and the queue's pop see registered flags; a
// head whose second flag is low is in its last cycle within the limit. A flag
// never comes back once it has dropped, so the stamp may wrap while an entry
// waits behind an expired head. A full queue takes a push in a cycle in which
// its head leaves.
module request_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int TIME_BITS = 5,
  parameter int LIMITS = 1
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [TIME_BITS-1:0]              time_now,
  input  logic [LIMITS-1:0][TIME_BITS-1:0]  limit,
  input  logic                              push,
  input  logic [WIDTH-1:0]                  push_data,
  input  logic [TIME_BITS-1:0]              push_stamp,
  input  logic [LIMITS-1:0]                 push_within,
  input  logic [LIMITS-1:0]                 push_stays,
  input  logic                              pop,
  output logic                              full,
  output logic                              head_valid,
  output logic [LIMITS-1:0]                 head_within,
  output logic [LIMITS-1:0]                 head_stays,
  output logic [TIME_BITS-1:0]              head_stamp,
  output logic [WIDTH-1:0]                  head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0]     entries;
  logic [DEPTH-1:0][TIME_BITS-1:0] stamps;
  logic [DEPTH-1:0][LIMITS-1:0]    in_limit;
  logic [DEPTH-1:0][LIMITS-1:0]    in_limit_next;
  logic [DEPTH-1:0][LIMITS-1:0]    stays;
  logic [DEPTH-1:0][LIMITS-1:0]    stays_next;
  logic [POINTER_BITS-1:0]         write_pointer;
  logic [POINTER_BITS-1:0]         read_pointer;
  logic [POINTER_BITS:0]           count;
  logic                            write_enable;
  logic                            read_enable;

  assign write_enable = push & (~full | read_enable);
  assign read_enable = pop & head_valid;

  assign full = count == (POINTER_BITS + 1)'(DEPTH);
  assign head_valid = count != '0;
  assign head_within = in_limit[read_pointer];
  assign head_stays = stays[read_pointer];
  assign head_stamp = stamps[read_pointer];
  assign head_data = entries[read_pointer];

  // entries and their wait
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [TIME_BITS-1:0] waited;
    logic [TIME_BITS:0]   waited_next;
    logic                 written;

    assign waited = time_now - stamps[entry];
    assign waited_next = {1'b0, waited} + 1'b1;
    assign written = write_enable & (write_pointer == POINTER_BITS'(entry));

    for (genvar n = 0; n < LIMITS; n++) begin : g_limit
      assign in_limit_next[entry][n] = in_limit[entry][n] & (waited < limit[n]);
      assign stays_next[entry][n] = in_limit_next[entry][n] & (waited_next < {1'b0, limit[n]});
    end

    always_ff @(posedge clk) begin
      if (written) begin
        entries[entry] <= push_data;
        stamps[entry] <= push_stamp;
        in_limit[entry] <= push_within;
        stays[entry] <= push_stays;
      end else begin
        in_limit[entry] <= in_limit_next[entry];
        stays[entry] <= stays_next[entry];
      end
    end
  end

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write_enable);
      read_pointer <= read_pointer + POINTER_BITS'(read_enable);
      count <= count + (POINTER_BITS + 1)'(write_enable) - (POINTER_BITS + 1)'(read_enable);
    end
  end

endmodule
