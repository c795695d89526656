# Static IR drop in scan shift, at both levels. Sign-off measures the drop in
# functional mode only; here the power comes from the scan shift simulation
# with random fill on the final netlists, at the typical corner. The partition
# is fed at its M6 supply pins, the top at its bumps, with each partition as a
# macro that draws the partition's own shift power.

.PHONY: shift-ir-partition shift-ir-top shift-ir-selftest
# The including Makefile keeps its own default goal.
SHIFT_IR_GOAL := $(.DEFAULT_GOAL)

ifndef LAYOUT_TOOL
include tools/tools.mk
endif

SHIFT_IR := build/shift_ir
SHIFT_IR_SCRIPTS := scripts/shift_ir
SHIFT_IR_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Targets: each level's limit at the measured power (its share of the
# specification's 3%) times the workload factor, and the 3% of both levels
SHIFT_IR_FACTOR := 1.25
SHIFT_IR_TOTAL_PCT := 3.0
# Shift power of each register file macro, from the specification
SHIFT_IR_REGFILE_W := 1e-4
# Typical corner, as for sign-off's power, and its Liberty's supply
SHIFT_IR_SUPPLY := 0.7
SHIFT_IR_SHIFT_PERIOD_NS := 10
SHIFT_IR_SEED ?= 1

# The partition's cells and register file at the typical corner
SHIFT_IR_LIBS = $(call corner_libs,TT)
SHIFT_IR_PARTITION_TT_LIB := build/partition/abstract/eap_partition_TT.lib
SHIFT_IR_JUDGE = python3 $(SHIFT_IR_SCRIPTS)/judge.py --factor $(SHIFT_IR_FACTOR) --supply $(SHIFT_IR_SUPPLY)
SHIFT_IR_BREAK = python3 $(SHIFT_IR_SCRIPTS)/break_input.py

# Layout: the partition's final database and netlist; the top's final
# database once it exists, else its newest stage database (NUMBER_STAGE.odb,
# so that no trial or rejected copy is taken)
SHIFT_IR_PARTITION_DB ?= build/partition/9_final.odb
SHIFT_IR_PARTITION_NETLIST ?= build/partition/9_final.v
SHIFT_IR_TOP_DB ?= $(firstword $(wildcard build/top/12_final.odb) \
  $(lastword $(shell ls build/top/*.odb 2>/dev/null | grep -E '/[0-9]+_[a-z]+\.odb$$' | sort -V)))

# One analysis: $(call shift_ir_run,FOLDER,DB,SDC,VCD,MACRO_POWER,SOURCES,EXTRA_LIBS,BREAK)
# into $(SHIFT_IR)/FOLDER/run.log. A failure of the tool is judged from the log.
shift_ir_run = mkdir -p $(SHIFT_IR)/$(1) && rm -f $(SHIFT_IR)/$(1)/*.csv $(SHIFT_IR)/$(1)/*.src $(SHIFT_IR)/$(1)/*.errors && \
  SHIFT_IR_LEVEL=$(1) SHIFT_IR_DB=$(2) SHIFT_IR_SDC=$(3) SHIFT_IR_VCD=$(4) SHIFT_IR_MACRO_POWER=$(5) \
  SHIFT_IR_SOURCES=$(6) SHIFT_IR_LIBS="$(SHIFT_IR_LIBS) $(7)" SHIFT_IR_BREAK=$(8) SHIFT_IR_OUT=$(SHIFT_IR)/$(1) \
  SHIFT_IR_THREADS=$(THREADS) SHIFT_IR_SCOPE=scan_shift_tb/dut SHIFT_IR_PERIOD_NS=$(SHIFT_IR_SHIFT_PERIOD_NS) \
  SHIFT_IR_SUPPLY=$(SHIFT_IR_SUPPLY) SHIFT_IR_LAYER_VALUES=flow/top/load.tcl SHIFT_IR_EXTRA_LAYERS="M8 M9" \
  PLATFORM=$(SHIFT_IR_PLATFORM) $(call layout,$(SHIFT_IR_SCRIPTS)/shift_ir.tcl,$(SHIFT_IR)/$(1)/run.log); \
  echo "shift IR $(1): analysis exit $$?, $(SHIFT_IR)/$(1)/run.log"

# The scan shift simulation's inputs come from its own make targets, built in
# folders of this check. Layout files are never prerequisites, so that no
# layout stage is rebuilt from here: a dump older than its database is made
# anew instead.
SHIFT_IR_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
SHIFT_IR_SIMULATION := $(addprefix tests/scan_shift/,run_shift.sh scan_shift_tb.sv prepare.py trace_chains.py)

# Partition: the simulation on the final netlist dumps the activity of its
# last cycles, when every flop holds random data
SIR_P := $(SHIFT_IR)/partition
SIR_P_SIM := $(SIR_P)/simulation
$(SIR_P)/shift.vcd: $(SHIFT_IR_PARTITION_NETLIST) $(SHIFT_IR_SIMULATION)
	rm -rf $(SIR_P_SIM)
	$(SHIFT_IR_MAKE) SCAN_SHIFT=$(SIR_P_SIM) $(SIR_P_SIM)/partition/netlist.v $(SIR_P_SIM)/partition/chains.json \
	  $(SIR_P_SIM)/sequential.v
	cp $(SIR_P_SIM)/sequential.v $(SIR_P_SIM)/partition/
	bash tests/scan_shift/run_shift.sh $(SIR_P_SIM)/partition $(SIR_P_SIM)/partition/expect.mem 20 1 \
	  $(SIR_P_SIM)/partition/netlist.v -- +seed=$(SHIFT_IR_SEED) +activity=$@.part
	grep -q "^SCAN SHIFT PASS" $(SIR_P_SIM)/partition/run.log || { tail -3 $(SIR_P_SIM)/partition/run.log; exit 1; }
	grep "activity of cycles" $(SIR_P_SIM)/partition/run.log
	mv $@.part $@

$(SIR_P)/regfile_power.txt:
	mkdir -p $(@D)
	echo "fakeregfile_128x64 $(SHIFT_IR_REGFILE_W)" > $@

SHIFT_IR_PARTITION_JUDGE = $(SHIFT_IR_JUDGE) --limits signoff/eap_partition.limits.toml \
  --macro fakeregfile_128x64:3:$(SHIFT_IR_REGFILE_W)
shift-ir-partition: THREADS = 3
shift-ir-partition: $(SIR_P)/shift.vcd $(SIR_P)/regfile_power.txt
	test -f $(SHIFT_IR_PARTITION_DB) || { echo "shift IR partition: no $(SHIFT_IR_PARTITION_DB)"; exit 1; }
	$(call shift_ir_run,partition,$(SHIFT_IR_PARTITION_DB),constraints/eap_partition.shift.sdc,$<,$(SIR_P)/regfile_power.txt,,,)
	$(SHIFT_IR_PARTITION_JUDGE) --name partition --folder $(SIR_P) --log $(SIR_P)/run.log --json $(SIR_P)/result.json

# Top: the top's simulation, on a netlist written from the same database,
# dumps the activity. Each partition draws the power measured at the
# partition, its three register files included; the partition's check runs
# first for that figure.
SIR_T := $(SHIFT_IR)/top
SIR_T_SIM := $(SIR_T)/simulation
SIR_T_VCD := $(SIR_T)/$(basename $(notdir $(SHIFT_IR_TOP_DB))).vcd
define shift_ir_top_inputs
test -f "$(SHIFT_IR_TOP_DB)" || { echo "shift IR top: no database of the top"; exit 1; }
mkdir -p $(SIR_T)
if [ $(SIR_T_VCD) -nt $(SHIFT_IR_TOP_DB) ] && [ $(SIR_T_VCD) -nt $(SHIFT_IR_PARTITION_NETLIST) ]; then \
  echo "shift IR top: $(SIR_T_VCD) is newer than its netlists"; \
else \
  rm -rf $(SIR_T_SIM) $(SIR_T_VCD) && \
  $(SHIFT_IR_MAKE) scan-shift-top SCAN_SHIFT=$(SIR_T_SIM) SCAN_SHIFT_TOP_DB=$(SHIFT_IR_TOP_DB) \
    SCAN_SHIFT_TOP_NETLIST=$(SIR_T_SIM)/top/placed.v SCAN_SHIFT_VCD=$(SIR_T_VCD).part \
    -o $(SHIFT_IR_TOP_DB) -o $(SHIFT_IR_PARTITION_NETLIST) && \
  mv $(SIR_T_VCD).part $(SIR_T_VCD); \
fi
rm -f $(SIR_P)/result.json
$(SHIFT_IR_MAKE) shift-ir-partition || echo "shift IR top: the partition's check failed; its power still counts"
python3 -c 'import json, sys; print("eap_partition %.6e" % (json.load(open(sys.argv[1]))["power_mw"] / 1e3))' \
  $(SIR_P)/result.json > $(SIR_T)/partition_power.txt
cat $(SIR_T)/partition_power.txt
endef

SHIFT_IR_TOP_JUDGE = $(SHIFT_IR_JUDGE) --limits signoff/bittern_eap.limits.toml \
  --macro eap_partition:8:$$(cut -d' ' -f2 $(SIR_T)/partition_power.txt) \
  --partition-result $(SIR_P)/result.json --total-limit $(SHIFT_IR_TOTAL_PCT)

shift-ir-top: THREADS = 3
shift-ir-top: $(SHIFT_IR_SIMULATION)
	$(shift_ir_top_inputs)
	$(call shift_ir_run,top,$(SHIFT_IR_TOP_DB),constraints/bittern_eap.shift.sdc,$(SIR_T_VCD),$(SIR_T)/partition_power.txt,signoff/bittern_eap.power.toml,$(SHIFT_IR_PARTITION_TT_LIB),)
	$(SHIFT_IR_TOP_JUDGE) --name top --folder $(SIR_T) --log $(SIR_T)/run.log --json $(SIR_T)/result.json

# Self-test: each broken input must fail, for its own reason.
#  - partition grid: of the M5 straps outside the macros, only two a rail kept
#  - partition activity: the shift dump with every value held from its start
#  - partition report: a line of the power report that does not read
#  - top feed: the first bump of each rail alone
SIR_S := $(SHIFT_IR)/selftest
SHIFT_IR_SELFTEST_STRAPS := M5:12
# $(call shift_ir_expect_fail,NAME,FOLDER,LOG,REASON,JUDGE)
shift_ir_expect_fail = if $(5) --name "$(1)" --folder $(SIR_S)/$(2) --log $(SIR_S)/$(2)/$(3) \
  --json $(SIR_S)/$(2)/result.json > $(SIR_S)/$(2)/judge.log; then cat $(SIR_S)/$(2)/judge.log; \
  echo "shift IR self-test: $(1) passed"; exit 1; fi; cat $(SIR_S)/$(2)/judge.log; \
  grep -q "$(4)" $(SIR_S)/$(2)/judge.log || { echo "shift IR self-test: $(1) failed, but not on: $(4)"; exit 1; }

shift-ir-selftest: THREADS = 3
shift-ir-selftest: $(SIR_P)/shift.vcd $(SIR_P)/regfile_power.txt $(SHIFT_IR_SIMULATION)
	rm -rf $(SIR_S) && mkdir -p $(SIR_S)
	$(call shift_ir_run,selftest/grid,$(SHIFT_IR_PARTITION_DB),constraints/eap_partition.shift.sdc,$<,$(SIR_P)/regfile_power.txt,,,$(SHIFT_IR_SELFTEST_STRAPS))
	grep "broken on purpose" $(SIR_S)/grid/run.log
	$(call shift_ir_expect_fail,thinned partition grid,grid,run.log,at 1.25x = .* FAIL,$(SHIFT_IR_PARTITION_JUDGE))
	$(SHIFT_IR_BREAK) hold $< $(SIR_S)/held.vcd
	$(call shift_ir_run,selftest/held,$(SHIFT_IR_PARTITION_DB),constraints/eap_partition.shift.sdc,$(SIR_S)/held.vcd,$(SIR_P)/regfile_power.txt,,,)
	$(call shift_ir_expect_fail,held partition activity,held,run.log,activity empty,$(SHIFT_IR_PARTITION_JUDGE))
	$(call shift_ir_run,selftest/report,$(SHIFT_IR_PARTITION_DB),constraints/eap_partition.shift.sdc,$<,$(SIR_P)/regfile_power.txt,,,)
	sed -E 's/^(Combinational +)[0-9.e+-]+/\1n\/a/' $(SIR_S)/report/run.log > $(SIR_S)/report/edited.log
	$(call shift_ir_expect_fail,unread power line,report,edited.log,power report: cannot read,$(SHIFT_IR_PARTITION_JUDGE))
	$(shift_ir_top_inputs)
	$(SHIFT_IR_BREAK) one-bump signoff/bittern_eap.power.toml $(SIR_S)/one_bump.toml
	$(call shift_ir_run,selftest/bump,$(SHIFT_IR_TOP_DB),constraints/bittern_eap.shift.sdc,$(SIR_T_VCD),$(SIR_T)/partition_power.txt,$(SIR_S)/one_bump.toml,$(SHIFT_IR_PARTITION_TT_LIB),)
	$(call shift_ir_expect_fail,top fed at one bump a rail,bump,run.log,at 1.25x = .* FAIL,$(SHIFT_IR_TOP_JUDGE))
	@echo "shift IR self-test passed: every broken input fails, for its own reason"

.DEFAULT_GOAL := $(SHIFT_IR_GOAL)
