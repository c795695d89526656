# eap_partition sign-off: the implementation's part, beside the specification's limits
include = "signoff/eap_partition.limits.toml"
design = "designs/eap_partition.json"

[files]
synth = "build/partition/1_synth.v"
def = "build/partition/9_final.def"
gds = "build/partition/9_final.gds"

# Slot store register file: the kit's layout and Liberty, the project's own model
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Port budgets, from the top's placement (specification, Partition port
# budgets). Each port meets a BUFx4 of the top beside its pin and drives 4 fF.
# The catch-all holds the least budget; each group below tightens it.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Context ports: 450 ps outside the top plus its buffer strip
[[timing.port]]
name = ["ctx_in_*", "ctx_delayed_*"]
input_ns = [0.0, 0.64]

[[timing.port]]
name = ["ctx_out_*"]
output_ns = [0.0, 0.55]

# Spine ports, the worst of the eight partitions
[[timing.port]]
name = ["lookup_rsp_*"]
input_ns = [0.0, 0.735]

[[timing.port]]
name = ["counter_rsp_*"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["lookup_req_*"]
output_ns = [0.0, 0.69]

[[timing.port]]
name = ["counter_req_*"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata"]
input_ns = [0.0, 0.64]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata"]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["mbist_start"]
input_ns = [0.0, 0.635]

[[timing.port]]
name = ["mbist_done", "mbist_fail"]
output_ns = [0.0, 0.59]

# Scan ports: 4 ns of the 100 MHz shift clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Write data bits that no register field of the partition register map holds
# (Bittern-EAP interface, Partition registers)
[[allow]]
what = "unread_input"
names = ["cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the partition register map uses no write data bits 7:6, 15:14, 23:22 or 31:30, so synthesis removes their capture flops"

# Modes: each file sets its mode's pins and reads the functional file
[[mode]]
name = "func"
sdc = ["constraints/eap_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eap_partition.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eap_partition.capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/eap_partition.bist.sdc"]

# Scan: the RTL declares the ports, with the outputs tied low; the layout swaps
# the flops for scan flops and stitches the chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout after global placement; functional mode holds scan_en low"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset, asserted asynchronously and released through the partition's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives the reset of every register directly and holds it static while shifting and capturing"
