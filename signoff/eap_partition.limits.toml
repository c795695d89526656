# Bittern-EAP partition (eap_partition), placed eight times at the top.
# Limits from the specification. The partition's port budgets follow the
# top's floorplan and stand in the project's own configuration.

kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the 24,000-cell estimate

[limits]
ir_drop_pct = 0.4                  # 0.5% at 1.25x power, the partition's share of 3%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Shift: the partition clock carries its group's 100 MHz shift clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Functional, capture and memory BIST run the core clock
[[timing.clock]]
name = ["*"]
modes = ["func", "capture", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: the die that 52% routed utilization gives
[[goal]]
figure = "die_area_um2"
max = 7250

# Static IR in func: the requirements take 1.5 mW for each macro at full load
[power]
macro_mw.fakeregfile_128x64 = 1.5
