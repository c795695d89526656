# Bittern-EAP build
#
# Each stage leaves its database in the level's build folder and is redone when the
# content of its inputs changes (a hash stamp beside the result), not their dates.

SHELL := /bin/bash
.DEFAULT_GOAL := all
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
THREADS ?= 8
export THREADS

include tools/tools.mk
include flow/partition/config.mk
include flow/top/top.mk
include tests/gatesim/gatesim.mk
include tests/scan_shift/scan_shift.mk
include scripts/shift_ir/shift_ir.mk
include scripts/sta/sta.mk
include flow/views/views.mk
include doc/long_wires.mk
include scripts/integration/integration.mk

.PHONY: all ci ci-partition synth-partition floorplan-partition pdn-partition scan-partition \
  gpl-partition place-partition cts-partition route-partition eco-partition final-partition \
  clocks-partition equivalence-partition early-partition check-floorplan \
  check-floorplan-selftest check-floorplan-final abstract-partition \
  picture-partition offsets-partition model FORCE
# Both levels to GDS: the partition, its abstract, then the top
all: final-partition
	$(MAKE) abstract-partition
	$(MAKE) final-top

# Partition sources
PARTITION_TOP := eap_partition
PARTITION_RTL ?= rtl/eap_pkg.sv \
  rtl/clock_gate.sv rtl/reset_sync.sv \
  rtl/sram_128x64_1r1w.sv rtl/key_extractor.sv rtl/request_issuer.sv rtl/slot_store.sv \
  rtl/slot_tracker.sv rtl/result_merger.sv rtl/mbist_controller.sv rtl/partition_registers.sv \
  rtl/eap_partition.sv
PARTITION_SDC := constraints/eap_partition.func.sdc
PARTITION_MODE_SDC := $(foreach mode,func shift capture bist,constraints/eap_partition.$(mode).sdc)
P := build/partition
LAYOUT_ENV = RESULTS_DIR=$(P) REPORTS_DIR=$(P)/reports DESIGN_NAME=$(PARTITION_TOP) SDC_FILE=$(PARTITION_SDC)

# Content stamp: $(call stamp,FILES,SETTINGS) rewrites $@ only when the hash changes
define stamp
@mkdir -p $(dir $@) $(P)/reports $(P)/logs
@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi
endef

# 1 synthesis at the slow corner
SYNTH_INPUTS := $(PARTITION_RTL) $(PARTITION_SDC) tools/synth.tcl $(LIB_FILES)
$(P)/1_synth.stamp: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_EFFORT) $(DONT_USE_CELLS))
$(P)/1_synth.v: export SYNTH_TOP = $(PARTITION_TOP)
$(P)/1_synth.v: export SYNTH_FILES = $(PARTITION_RTL)
$(P)/1_synth.v: export SYNTH_LIBS = $(LIB_FILES)
$(P)/1_synth.v: export SYNTH_DONT_USE = $(DONT_USE_CELLS)
$(P)/1_synth.v: export SYNTH_BLACKBOXES =
$(P)/1_synth.v: export SYNTH_SDC = $(PARTITION_SDC)
$(P)/1_synth.v: export SYNTH_SDC_MODE = flow
$(P)/1_synth.v: export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(P)/1_synth.v: export SYNTH_STAGES = $(P)/synth_stages
$(P)/1_synth.v: export SYNTH_REPORTS = $(P)/reports
$(P)/1_synth.v: export SYNTH_OUT = $(P)/1_synth.v
$(P)/1_synth.v: $(P)/1_synth.stamp
	rm -rf $(SYNTH_STAGES) && mkdir -p $(SYNTH_STAGES)
	$(call synthesize,$(P)/logs/1_synth.log) || { rm -f $<; tail -20 $(P)/logs/1_synth.log; exit 1; }
	grep -h "FLOW-040" $(P)/logs/1_synth.log
synth-partition: $(P)/1_synth.v

# Layout stages: $(call layout_stage,NUMBER_NAME,PREVIOUS,SCRIPTS)
define layout_stage
$(P)/$(1).stamp: $(2) $(3) flow/common/load.tcl flow/partition/config.mk $(PARTITION_MODE_SDC) FORCE
	$$(call stamp,$(2) $(3) flow/common/load.tcl flow/partition/config.mk $(PARTITION_MODE_SDC),)
$(P)/$(1).odb: $(P)/$(1).stamp
	$(LAYOUT_ENV) $$(call layout,$(firstword $(3)),$(P)/logs/$(1).log) || { rm -f $$<; tail -30 $(P)/logs/$(1).log; exit 1; }
endef
$(eval $(call layout_stage,2_floorplan,$(P)/1_synth.v,flow/partition/floorplan.tcl flow/partition/macros.tcl flow/partition/pins.tcl))
$(eval $(call layout_stage,3_pdn,$(P)/2_floorplan.odb,flow/partition/pdn.tcl))
$(eval $(call layout_stage,3_scan,$(P)/3_pdn.odb,flow/partition/scan_swap.tcl))
$(eval $(call layout_stage,4_gpl,$(P)/3_scan.odb,flow/partition/global_place.tcl flow/partition/scan_stitch.tcl))
$(eval $(call layout_stage,5_place,$(P)/4_gpl.odb,flow/partition/place.tcl))
$(eval $(call layout_stage,6_cts,$(P)/5_place.odb,flow/partition/cts.tcl flow/common/corners.tcl tools/layout.tcl))
$(eval $(call layout_stage,7_route,$(P)/6_cts.odb,flow/partition/route.tcl flow/common/corners.tcl tools/layout.tcl))
$(eval $(call layout_stage,8_eco,$(P)/7_route.odb,flow/partition/eco.tcl flow/common/corners.tcl tools/layout.tcl))
$(eval $(call layout_stage,9_final,$(P)/8_eco.odb,flow/partition/final.tcl flow/common/corners.tcl tools/layout.tcl))

floorplan-partition: $(P)/2_floorplan.odb
pdn-partition: $(P)/3_pdn.odb
scan-partition: $(P)/3_scan.odb
gpl-partition: $(P)/4_gpl.odb
place-partition: $(P)/5_place.odb
cts-partition: $(P)/6_cts.odb
route-partition: $(P)/7_route.odb
eco-partition: $(P)/8_eco.odb
final-partition: $(P)/9_final.odb

# Clock report of the final partition, one corner a session
CLOCK_CORNERS := SS TT FF
clocks-partition: $(P)/9_final.odb flow/partition/clocks.tcl tools/layout.tcl
	$(foreach corner,$(CLOCK_CORNERS),$(LAYOUT_ENV) CLOCKS_SOURCE=$(P)/9_final.odb CLOCKS_CORNER=$(corner) \
	  CLOCKS_LIBS="$(call corner_libs,$(corner))" \
	  $(call layout,flow/partition/clocks.tcl,$(P)/logs/clocks_$(corner).log) || { tail -20 $(P)/logs/clocks_$(corner).log; exit 1; }$(newline))
	cat $(P)/reports/clocks_*.rpt

# Floorplan and scan rules held to the placed partition
PLACED ?= $(P)/5_place.odb
check-floorplan: $(PLACED)
	$(LAYOUT_ENV) CHECK_DB=$(PLACED) $(call layout,scripts/check_floorplan.tcl,$(P)/logs/check_floorplan.log) \
	  || { grep -h "^check\|rror" $(P)/logs/check_floorplan.log; exit 1; }
	grep "^check\|floorplan check" $(P)/logs/check_floorplan.log

# The same rules on the routed partition, for make signoff
check-floorplan-final:
	$(MAKE) check-floorplan PLACED=$(P)/9_final.odb

# The same check on a copy with a turned macro and a pin on the wrong edge must fail,
# on those two rules.
SELFTEST := $(P)/selftest
check-floorplan-selftest: $(PLACED)
	mkdir -p $(SELFTEST)
	CHECK_DB=$(PLACED) BROKEN_DB=$(SELFTEST)/broken.odb $(call layout,scripts/break_floorplan.tcl,$(SELFTEST)/break.log) \
	  || { tail $(SELFTEST)/break.log; exit 1; }
	if $(LAYOUT_ENV) CHECK_DB=$(SELFTEST)/broken.odb $(call layout,scripts/check_floorplan.tcl,$(SELFTEST)/check.log); then \
	  echo "the floorplan check passed a broken floorplan"; exit 1; fi
	grep "^check" $(SELFTEST)/check.log
	grep -q "^check macros FAIL" $(SELFTEST)/check.log && grep -q "^check pins FAIL" $(SELFTEST)/check.log \
	  || { echo "the floorplan check failed, but not on the broken rules"; exit 1; }
	@echo "floorplan check self-test passed: the broken copy fails"

# Equivalence of the netlist after global placement and scan stitching, or of the
# routed one, with the RTL
E := $(P)/equivalence
EQUIVALENCE_LIBS = $(LIB_FILES)
EQUIVALENCE_CLOCKS := clk
EQUIVALENCE_WALL_S := 600
$(E)/in/ref.v: export SYNTH_LIBS = $(LIB_FILES)
$(E)/in/ref.v: export SYNTH_FILES = $(PARTITION_RTL)
$(E)/in/ref.v: $(PARTITION_RTL) $(P)/1_synth.v
	rm -rf $(E) && mkdir -p $(E)/in
	$(call reference,$(PARTITION_TOP),$@,$(P)/logs/reference.log) || { tail -20 $(P)/logs/reference.log; exit 1; }
# The netlist after global placement by default; EQUIVALENCE_NETLIST=$(P)/9_final.v
# checks the routed one (fill and taps have no pins and drop out).
EQUIVALENCE_NETLIST ?= $(P)/4_gpl.v
equivalence-partition: $(E)/in/ref.v $(EQUIVALENCE_NETLIST)
	python3 scripts/drop_ports.py --top $(PARTITION_TOP) --port scan_out $(EQUIVALENCE_NETLIST) > $(E)/in/net.v
	rm -rf $(E)/in/stages && cp -r $(P)/synth_stages $(E)/in/stages
	$(call equivalence_job,$(PARTITION_TOP),$(E))
	$(call equivalence,$(E),$(realpath $(E))/equivalence.log) || { tail -30 $(realpath $(E))/equivalence.log; exit 1; }
	tail -3 $(E)/equivalence.log

# Early sign-off on the placed partition: only SIGNOFF PARTIAL with nothing failed passes
EARLY_DEF ?= $(P)/4_gpl.def
EARLY_OUT := build/signoff-early/eap_partition
early-partition: $(EARLY_DEF)
	signoff run signoff/eap_partition.toml --early $(EARLY_DEF) --out $(EARLY_OUT) > $(P)/logs/early.log 2>&1 \
	  || { tail -40 $(P)/logs/early.log; exit 1; }
	grep -E "^(PASS|FAIL|SKIP|ERROR|N/A)|^ +(fail|note)" $(P)/logs/early.log || true
	tail -1 $(P)/logs/early.log | grep -q "^SIGNOFF PARTIAL" && ! grep -q "^FAIL" $(P)/logs/early.log \
	  || { tail -3 $(P)/logs/early.log; exit 1; }
	tail -1 $(P)/logs/early.log

# Pictures of the placed partition
PICTURE_STAGE ?= 9_final
picture-partition: $(P)/$(PICTURE_STAGE).odb
	DEF=$(P)/$(PICTURE_STAGE).def PICTURE=$(abspath $(P))/$(PICTURE_STAGE) $(LAYOUT_ENV) \
	  $(call picture,flow/common/picture.tcl,$(P)/logs/picture.log) || { tail $(P)/logs/picture.log; exit 1; }
	ls $(P)/$(PICTURE_STAGE)_*.png

# Abstract of the routed partition for the top: LEF and a timing view of each
# corner, slow first, each corner in a session of its own
A := $(P)/abstract
ABSTRACT_SOURCE ?= $(P)/9_final.odb
ABSTRACT_CORNERS := SS TT FF
abstract-partition: $(ABSTRACT_SOURCE) flow/partition/abstract.tcl tools/layout.tcl
	rm -rf $(A) && mkdir -p $(A)
	$(foreach corner,$(ABSTRACT_CORNERS),$(LAYOUT_ENV) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) ABSTRACT_DIR=$(A) \
	  ABSTRACT_CORNER=$(corner) ABSTRACT_LEF=$(if $(filter SS,$(corner)),1,0) ABSTRACT_LIBS="$(call corner_libs,$(corner))" \
	  $(call layout,flow/partition/abstract.tcl,$(P)/logs/abstract_$(corner).log) || { tail -20 $(P)/logs/abstract_$(corner).log; exit 1; }$(newline))
	ls -la $(A)

# Cell count at another OFFSETS, from a copy of the package in the build folder
OFFSETS ?= 24
O := $(P)/offsets_$(OFFSETS)
offsets-partition:
	mkdir -p $(O)/reports $(O)/logs
	sed 's/localparam int OFFSETS = [0-9]*;/localparam int OFFSETS = $(OFFSETS);/' rtl/eap_pkg.sv > $(O)/eap_pkg.sv
	$(MAKE) $(O)/1_synth.v P=$(O) PARTITION_RTL="$(O)/eap_pkg.sv $(filter-out rtl/eap_pkg.sv,$(PARTITION_RTL))"

# Continuous integration: the partition through global placement and scan
# stitching, with the stages' own checks, the floorplan check and its self-test,
# the equivalence with the RTL and the early sign-off. Any failed step fails it.
ci-partition:
	$(MAKE) gpl-partition
	$(MAKE) check-floorplan PLACED=$(P)/4_gpl.odb
	$(MAKE) check-floorplan-selftest PLACED=$(P)/4_gpl.odb
	$(MAKE) equivalence-partition
	$(MAKE) early-partition EARLY_DEF=$(P)/4_gpl.def
ci:
	bash scripts/ci.sh

# Sign-off: both levels rebuilt to GDS, the sign-off command on the partition
# and on the top, and the project's own checks with their self-tests
# (scripts/signoff.sh): the partition's run and own checks beside the top's
# layout, the top's own checks beside the top's run. SIGNOFF_FLAGS is
# --record, or --release for a release run. Outside CI; its failures are the
# next work.
SIGNOFF_FLAGS ?= --record
SIGNOFF_PARTITION_CHECKS := scan-shift-partition reset-sim-partition \
  bist-gates-partition shift-ir-partition check-floorplan-final
SIGNOFF_TOP_CHECKS := scan-shift-top scan-shift-selftest \
  reset-sim-top reset-sim-selftest bist-gates-top bist-gates-selftest \
  shift-ir-top shift-ir-selftest check-budgets check-budgets-selftest \
  check-bumps check-bumps-selftest flat-timing shift-hold shares sta-selftest ungate-liberty-selftest
.PHONY: signoff
signoff:
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" SIGNOFF_PARTITION_CHECKS="$(SIGNOFF_PARTITION_CHECKS)" \
	  SIGNOFF_TOP_CHECKS="$(SIGNOFF_TOP_CHECKS)" bash scripts/signoff.sh

# Protocol models
-include model/model.mk
ifeq ($(wildcard model/model.mk),)
model:
	@echo "model/model.mk is missing"; exit 1
endif

FORCE:
define newline


endef
