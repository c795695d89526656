# Gate-level simulations of the final netlists: the four-state reset simulation
# and March C- on every macro, each with a self-test that must fail

ifndef GATESIM_TOOL
include tools/gatesim.mk
endif
ifndef LAYOUT_TOOL
include tools/tools.mk
endif

.PHONY: reset-sim-partition reset-sim-top reset-sim-selftest bist-gates-partition bist-gates-top \
  bist-gates-selftest gatesim-top-netlist

GATESIM_BUILD := build/gatesim
GATESIM_KIT := $(FLOW_HOME)/platforms/asap7
GATESIM_MODELS := models/macro_faults_pkg.sv models/fakeregfile_128x64.sv
GATESIM_PARTITION_NETLIST ?= build/partition/9_final.v

# The top's final netlist once it exists (12_final.v), else one written from
# its newest stage database, named NUMBER_STAGE.odb, so that no trial or
# rejected copy is taken
GATESIM_TOP_FINAL ?= $(wildcard build/top/12_final.v)
GATESIM_TOP_DB ?= $(lastword $(shell ls build/top/*.odb 2>/dev/null | grep -E '/[0-9]+_[a-z]+\.odb$$' | sort -V))
ifneq ($(GATESIM_TOP_FINAL),)
GATESIM_TOP_NETLIST ?= $(GATESIM_TOP_FINAL)
else
GATESIM_TOP_NETLIST ?= $(GATESIM_BUILD)/top/netlist.v
endif

$(GATESIM_BUILD)/top/netlist.v: THREADS = 3
$(GATESIM_BUILD)/top/netlist.v: $(GATESIM_TOP_DB) tests/gatesim/write_netlist.tcl
	@test -n "$(GATESIM_TOP_DB)" || { echo "gatesim: no database of the top in build/top"; exit 1; }
	mkdir -p $(@D)
	GATESIM_DB=$(GATESIM_TOP_DB) GATESIM_NETLIST=$@ $(call layout,tests/gatesim/write_netlist.tcl,$(GATESIM_BUILD)/top/netlist.log) \
	  || { tail $(GATESIM_BUILD)/top/netlist.log; exit 1; }
	grep "^gatesim:" $(GATESIM_BUILD)/top/netlist.log
gatesim-top-netlist: $(GATESIM_TOP_NETLIST)

# Cell models for every threshold voltage, from the kit's RVT models
GATESIM_CELLS := $(GATESIM_BUILD)/cells.v
$(GATESIM_CELLS): tests/gatesim/cell_models.py
	mkdir -p $(@D)
	python3 tests/gatesim/cell_models.py --models $(GATESIM_KIT)/verilog/stdcell \
	  --lef $(foreach vt,R L SL,$(GATESIM_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --out $@

GATESIM_PARTITION_FILES = $(GATESIM_MODELS) $(GATESIM_PARTITION_NETLIST) $(GATESIM_CELLS)
GATESIM_TOP_FILES = $(GATESIM_MODELS) $(GATESIM_PARTITION_NETLIST) $(GATESIM_TOP_NETLIST) $(GATESIM_CELLS)
GATESIM_RESET_PKG = tests/gatesim/reset_check_pkg.sv
GATESIM_SHOW := ^(  |rst_n|reg_rst_n|context|ctx[0-7]_out|registers|judged|fault|every|stuck|BIST|RESET|FIGURE|ERROR)

# A run that must pass: $(call gatesim_pass,NAME,TOP,FILES,VERDICT)
# It passes only on exit 0 with the bench's 'VERDICT PASS' line and no ERROR line.
define gatesim_pass
	mkdir -p $(GATESIM_BUILD)/$(1)
	start=$$(date +%s); $(call gatesim,$(2),$(3),$(GATESIM_BUILD)/$(1)/run.log); status=$$?; \
	  grep -E "$(GATESIM_SHOW)" $(GATESIM_BUILD)/$(1)/run.log; \
	  echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(GATESIM_BUILD)/$(1)/run.log"; \
	  test $$status -eq 0 && grep -qx "$(4) PASS" $(GATESIM_BUILD)/$(1)/run.log && ! grep -q "^ERROR" $(GATESIM_BUILD)/$(1)/run.log \
	  || { echo "$(1): FAIL"; exit 1; }
	@echo "$(1): PASS"
endef

# A run on a broken input that must fail, and on the broken part:
# $(call gatesim_fail,NAME,TOP,FILES,VERDICT,PATTERN)
define gatesim_fail
	mkdir -p $(GATESIM_BUILD)/$(1)
	start=$$(date +%s); $(call gatesim,$(2),$(3),$(GATESIM_BUILD)/$(1)/run.log); status=$$?; \
	  grep -E "$(GATESIM_SHOW)" $(GATESIM_BUILD)/$(1)/run.log | grep -v " ok$$"; \
	  echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(GATESIM_BUILD)/$(1)/run.log"; \
	  if test $$status -eq 0 || grep -qx "$(4) PASS" $(GATESIM_BUILD)/$(1)/run.log; then \
	    echo "$(1): the check passed a broken input"; exit 1; fi; \
	  grep -q "^$(4) FAIL" $(GATESIM_BUILD)/$(1)/run.log || { echo "$(1): no verdict, the bench did not run to its end"; exit 1; }; \
	  grep -qE '$(5)' $(GATESIM_BUILD)/$(1)/run.log || { echo "$(1): failed, but not on the broken part"; exit 1; }
	@echo "$(1): failed as it must"
endef

# Four-state reset
reset-sim-partition: $(GATESIM_CELLS) $(GATESIM_PARTITION_NETLIST)
	$(call gatesim_pass,reset_partition,reset_partition_tb,$(GATESIM_RESET_PKG) tests/gatesim/reset_partition_tb.sv $(GATESIM_PARTITION_FILES),RESET SIM)

reset-sim-top: $(GATESIM_CELLS) $(GATESIM_PARTITION_NETLIST) $(GATESIM_TOP_NETLIST)
	$(call gatesim_pass,reset_top,reset_top_tb,$(GATESIM_RESET_PKG) tests/gatesim/reset_top_tb.sv $(GATESIM_TOP_FILES),RESET SIM)

# Self-test: copies in which one control flop holds its start value. The
# partition's merged-context valid and the top's BIST done show in the idle
# window; a bit of a lookup port's credit count shows only with the first requests.
GATESIM_BREAK_PARTITION ?= merger.ctx_out_valid
GATESIM_BREAK_TOP ?= u_test_control.mbist_done
GATESIM_BREAK_TOP_TRAFFIC ?= u_request_crossbar.lookup_credit[3]
GATESIM_SELFTEST := $(GATESIM_BUILD)/selftest
reset-sim-selftest: $(GATESIM_CELLS) $(GATESIM_PARTITION_NETLIST) $(GATESIM_TOP_NETLIST)
	mkdir -p $(GATESIM_SELFTEST)
	python3 tests/gatesim/break_reset.py $(GATESIM_PARTITION_NETLIST) --instance '$(GATESIM_BREAK_PARTITION)' --out $(GATESIM_SELFTEST)/partition.v
	python3 tests/gatesim/break_reset.py $(GATESIM_TOP_NETLIST) --instance '$(GATESIM_BREAK_TOP)' --out $(GATESIM_SELFTEST)/top.v
	python3 tests/gatesim/break_reset.py $(GATESIM_TOP_NETLIST) --instance '$(GATESIM_BREAK_TOP_TRAFFIC)' --out $(GATESIM_SELFTEST)/top_traffic.v
	$(call gatesim_fail,selftest/reset_partition,reset_partition_tb,$(GATESIM_RESET_PKG) tests/gatesim/reset_partition_tb.sv \
	  $(GATESIM_MODELS) $(GATESIM_SELFTEST)/partition.v $(GATESIM_CELLS),RESET SIM,^  ctx_out_valid .*FAIL)
	$(call gatesim_fail,selftest/reset_top,reset_top_tb,$(GATESIM_RESET_PKG) tests/gatesim/reset_top_tb.sv \
	  $(GATESIM_MODELS) $(GATESIM_PARTITION_NETLIST) $(GATESIM_SELFTEST)/top.v $(GATESIM_CELLS),RESET SIM,^  mbist_done .*FAIL)
	$(call gatesim_fail,selftest/reset_top_traffic,reset_top_tb,$(GATESIM_RESET_PKG) tests/gatesim/reset_top_tb.sv \
	  $(GATESIM_MODELS) $(GATESIM_PARTITION_NETLIST) $(GATESIM_SELFTEST)/top_traffic.v $(GATESIM_CELLS),RESET SIM,^  lookup[0-3]_req_valid .*FAIL)
	@echo "reset simulation self-test passed: every broken copy fails"

# March C- on every macro
bist-gates-partition: $(GATESIM_CELLS) $(GATESIM_PARTITION_NETLIST)
	$(call gatesim_pass,bist_partition,bist_partition_tb,tests/gatesim/bist_partition_tb.sv $(GATESIM_PARTITION_FILES),BIST SIM)

bist-gates-top: $(GATESIM_CELLS) $(GATESIM_PARTITION_NETLIST) $(GATESIM_TOP_NETLIST)
	$(call gatesim_pass,bist_top,bist_top_tb,tests/gatesim/bist_top_tb.sv $(GATESIM_TOP_FILES),BIST SIM)

# Self-test: a stuck bit planted in the run in which every macro must pass
bist-gates-selftest: $(GATESIM_CELLS) $(GATESIM_PARTITION_NETLIST) $(GATESIM_TOP_NETLIST)
	$(call gatesim_fail,selftest/bist_partition,bist_partition_tb,tests/gatesim/bist_partition_tb.sv \
	  $(GATESIM_PARTITION_FILES) +fault=store.lookup_high.macro,BIST SIM,^every macro good: macro 1 .* FAIL)
	$(call gatesim_fail,selftest/bist_top,bist_top_tb,tests/gatesim/bist_top_tb.sv \
	  $(GATESIM_TOP_FILES) +fault=u_partition5.store.counter.macro,BIST SIM,^every macro good: partition 5 MBIST_CTRL 00000746)
	@echo "BIST self-test passed: a planted fault fails the run"
