include = ["signoff/bittern_eap.limits.toml", "signoff/bittern_eap.power.toml"]
design = "design.json"

[vars]
partition = "build/partition"

[files]
synth = "build/top/1_synth.v"
def = "build/top/12_final.def"
gds = "build/top/12_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bittern_eap.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bittern_eap.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bittern_eap.capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bittern_eap.bist.sdc"]

# Hardened partition, placed eight times
[[macro]]
name = "eap_partition"
lef = "$partition/abstract/eap_partition.lef"
gds = "$partition/9_final.gds"
lib = { slow = "$partition/abstract/eap_partition_SS.lib", typical = "$partition/abstract/eap_partition_TT.lib", fast = "$partition/abstract/eap_partition_FF.lib" }

# Slot store macro inside each partition
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# RTL-only check of the shift clocks: with clk stopped, each group's partitions
# move on their own scan clock. Netlists shift scan chains instead, so this
# bench stays out of the netlist runs.
[[extra_bench]]
top = "shift_clock_tb"
files = ["models/macro_faults_pkg.sv", "tb/eap_tb_pkg.sv", "tb/shift_clock_tb.sv"]
plusargs = ["+test=shift_clocks"]

# Lockup latches at the scan group crossings (specification, Clocking and
# scan): each holds a bit from partition 2g+1 across the 2.5 ns stagger to
# partition 2g+2, transparent while group g's clock is low.
[[allow]]
what = "latch"
names = ["u_test_control.g_chain*.g_crossing*.u_lockup_latch.u_latch"]
reason = "lockup latches between scan groups, which the requirements ask for at every group crossing"

# Port budgets for the modes that the specification's limits leave open: the
# same figures as in the modes it names, so every port delay of every mode
# file is held to a limit.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["lookup*", "counter*"]
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["ctx*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# BIST status pins: registered beside the pin and read by the tester long
# after they settle, so 200 ps outside covers the pad and the board.
[[timing.port]]
name = ["mbist_done", "mbist_fail"]
output_ns = [0.0, 0.2]

# Scan: the RTL declares the scan ports with the top's own chain outputs tied
# low; the layout swaps the top's flops for scan flops, opens every clock gate
# with scan_en and stitches 44 chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, clock-gate test enables and the top's chains are put in by the layout; functional mode holds scan_en low"
