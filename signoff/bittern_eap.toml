include = ["signoff/bittern_eap.limits.toml", "signoff/bittern_eap.power.toml"]
design = "design.json"
# Every tool's time-out times six: the constraint audits of the top search
# from each of its 11,053 ports, and on a routed database of the new layout
# each ran past the 60 minutes that the default allows (runs/top-signoff.rst)
patience = 6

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

# Crossings (specification, Resets and Register bridge)
[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
to = ["u_test_control.u_start_sync.stage1"]
reason = "BIST start pin, asynchronous, through a two-flop synchronizer on the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.done", "u_register_bridge.request_level"]
reason = "the register handshake: the request level into clk and the done level back into reg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.read_hold"]
to = ["u_register_bridge.read_level"]
reason = "read data held in clk from before done rises until the request falls, sampled in reg_clk only while the synchronized done is high"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.captured_write", "u_register_bridge.captured_addr", "u_register_bridge.captured_wdata"]
reason = "access captured in reg_clk as reg_req rises and held until the acknowledge; taken into clk only when the synchronized request level first shows it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_test_control.u_start_sync.stage1", "u_test_control.u_start_sync.stage2"]
reason = "the core reset clears the top's two-flop synchronizers asynchronously; each partition has its own, signed off with the partition"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "in test modes test_mode bypasses the synchronizer and the tester drives every register's reset directly, static while shifting and capturing; in func and bist the synthesized output mux of the synchronizer keeps a redundant term with rst_n (mux and consensus), through which no change passes while test_mode is 0"

[[crossing]]
scheme = "other"
from = ["reg_rst_n"]
to = ["u_register_bridge.done", "u_register_bridge.issued", "u_register_bridge.pending", "u_register_bridge.request_level"]
reason = "the handshake state is reset by reg_rst_n through its own two-flop synchronizers (u_handshake_reset on clk, u_reg_reset on reg_clk); the structural way from the pin is the synchronizers' output mux, bypassed only in test modes"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "the register port's reset, asserted asynchronously and released through two-flop synchronizers on reg_clk and on clk"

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
