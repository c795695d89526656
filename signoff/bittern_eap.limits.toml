# Bittern-EAP top level (bittern_eap) with eight eap_partition instances.
# Limits from the specification.

kind = "block"
kit = "asap7"
cells = 36000                      # ceiling: twice the top's 18,000-cell estimate

[limits]
ir_drop_pct = 2.0                  # 2.5% at 1.25x power, the top's share of 3%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan_clk0..3, staggered by a quarter period
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "capture", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func", "capture", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Engine ports: the engines sit across the pipe
[[timing.port]]
name = ["lookup*", "counter*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# Context ports, one group per stage
[[timing.port]]
name = ["ctx*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Register port on reg_clk
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan data on the staggered shift clocks
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads on every port
[[timing.port]]
name = ["clk", "reg_clk", "scan_clk*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained full load: six engine ports busy, every result on time
[[goal]]
figure = "bench_results_per_kilocycle"
min = 6000

[[goal]]
figure = "bench_late_results"
max = 0

# Outline at RTL freeze: the row of eight partitions at 52% and the spine
[[goal]]
figure = "die_area_um2"
max = 130140
