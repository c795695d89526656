include = ["signoff/bittern_eap.limits.toml", "signoff/bittern_eap.power.toml"]
design = "design.json"

[vars]
partition = "build/partition"

[files]
synth = "build/top/1_synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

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
gds = "$partition/6_final.gds"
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
