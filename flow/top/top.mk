# Top level (bittern_eap): synthesis, floorplan, pins, buffer strip, power
# grid, scan, placement and global route, each stage saving a database in
# build/top.

TOP_BUILD ?= build/top
TOP_FLOW := flow/top
TOP_THREADS ?= 6
PLATFORM := $(FLOW_HOME)/platforms/asap7

include tools/top.mk
ifndef SYNTHESIS_TOOL
include tools/tools.mk
endif

# Partition abstract from the placed partition, slow corner for layout
TOP_PARTITION_ABSTRACT ?= build/partition/abstract
TOP_PARTITION_LEF ?= $(TOP_PARTITION_ABSTRACT)/eap_partition.lef
# The layout times the partitions at the slow corner by a budget view: their
# real view with each budgeted port's setup or clock-to-output set from its
# port budget (scripts/budget_view.py), so that the top closes against the
# budgets (specification, Partition port budgets). Hold at the fast corner,
# and every timing of a sign-off kind (top-corners, flat timing, the
# sign-off), take the real views.
TOP_BUDGET_VIEW ?= $(TOP_BUILD)/budget/eap_partition_SS.lib
TOP_PARTITION_LIB ?= $(TOP_BUDGET_VIEW)
TOP_NETLIST ?= $(TOP_BUILD)/1_synth.v

# IR feed points for sign-off, written by the power grid stage
TOP_SOURCES ?= signoff/bittern_eap.power.toml

# Spine height in microns above the partitions: the specification's track
# budget of 2,590 wires at 25.5 wires per um
TOP_SPINE_HEIGHT ?= 102

# Kit: the partition's cells, RVT first (flops and clock buffers), LVT beside it
TOP_VT_TAGS := RVT LVT
TOP_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TOP_PARTITION_LEF)
TOP_CELL_LIBS := $(foreach vt,$(TOP_VT_TAGS),$(foreach kind,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_2*.lib.gz))) \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
TOP_LIBS := $(TOP_CELL_LIBS) $(TOP_PARTITION_LIB)
# ICGx1 stays free for the clock gates that synthesis adds on wide enable
# registers; the stronger gates are barred.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFLQx4* DHL* DLL*

$(TOP_BUDGET_VIEW): $(TOP_PARTITION_ABSTRACT)/eap_partition_SS.lib signoff/eap_partition.toml scripts/budget_view.py
	mkdir -p $(dir $@)
	python3 scripts/budget_view.py --view $< --config signoff/eap_partition.toml --out $@

# Synthesis with the partition as a black box
TOP_RTL := $(filter-out rtl/key_extractor.sv rtl/request_issuer.sv rtl/slot_store.sv rtl/slot_tracker.sv \
	rtl/result_merger.sv rtl/mbist_controller.sv rtl/partition_registers.sv rtl/sram_128x64_1r1w.sv \
	rtl/clock_gate.sv,$(wildcard rtl/*.sv))
$(TOP_BUILD)/1_synth.v: export SYNTH_TOP = bittern_eap
$(TOP_BUILD)/1_synth.v: export SYNTH_FILES = rtl/eap_pkg.sv $(filter-out rtl/eap_pkg.sv,$(TOP_RTL))
$(TOP_BUILD)/1_synth.v: export SYNTH_LIBS = $(TOP_CELL_LIBS)
$(TOP_BUILD)/1_synth.v: export SYNTH_DONT_USE = $(TOP_DONT_USE)
$(TOP_BUILD)/1_synth.v: export SYNTH_BLACKBOXES = eap_partition
$(TOP_BUILD)/1_synth.v: export SYNTH_SDC = constraints/bittern_eap.func.sdc
$(TOP_BUILD)/1_synth.v: export SYNTH_SDC_MODE = flow
$(TOP_BUILD)/1_synth.v: export SYNTH_EFFORT = medium
$(TOP_BUILD)/1_synth.v: export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R
$(TOP_BUILD)/1_synth.v: export SYNTH_CLOCK_GATE_BITS = 32
$(TOP_BUILD)/1_synth.v: export SYNTH_STAGES = $(TOP_BUILD)/synth_stages
$(TOP_BUILD)/1_synth.v: export SYNTH_REPORTS = $(TOP_BUILD)/reports
$(TOP_BUILD)/1_synth.v: export SYNTH_OUT = $(TOP_BUILD)/1_synth.v
$(TOP_BUILD)/1_synth.v: export THREADS = $(TOP_THREADS)
TOP_SYNTH_INPUTS = $(TOP_RTL) constraints/bittern_eap.func.sdc tools/synth.tcl
$(TOP_BUILD)/1_synth.stamp: $(TOP_SYNTH_INPUTS) FORCE
	$(call top_stamp,$(TOP_SYNTH_INPUTS),$(TOP_CELL_LIBS) $(TOP_DONT_USE) $(TOP_THREADS))
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.stamp
	rm -rf $(SYNTH_STAGES) && mkdir -p $(SYNTH_STAGES) $(SYNTH_REPORTS)
	$(call synthesize,$(TOP_BUILD)/1_synth.log) || { rm -f $<; exit 1; }
top-synth: $(TOP_BUILD)/1_synth.v

# Global placement density: the top's logic fills about a fifth of the spine,
# and a lower density would spread the crossbars along it.
TOP_PLACE_DENSITY ?= 0.55
# Band of the spine over the partitions' north pins (um) and its highest
# cell density there (%). With the long wires on their planned layers and the
# budget view, 10 um at 40% left the detailed router resting at 35,000
# markers in that band (M4, M6 and V4) with three different seeds; 14 um at
# 30% routed clean.
TOP_PIN_FIELD_BAND ?= 14
TOP_PIN_FIELD_DENSITY ?= 30
TOP_GPL_OPTIONS ?=

# Long wires (specification, Long wires): nets whose pins span this many um
# after the first placement, and their layers; rst_n on the fastest pair
TOP_LONG_NET_UM ?= 50
TOP_LONG_NET_LAYERS ?= M4-M7
TOP_LONG_WIRE_PINS ?= lookup_rsp_*:M6-M7 counter_rsp_*:M6-M7 lookup_req_*:M4-M5 counter_req_*:M6-M7 cfg_*:M6-M7 \
  mbist_*:M4-M5
TOP_LONG_WIRE_PORTS ?= lookup*:M4-M5 counter*:M4-M5 scan_in*:M2-M7 scan_out*:M2-M7
TOP_FAST_NET_LAYERS ?= M6-M7
# rst_n's line of repeaters above the partitions' pins: the cell, and its row
# above the spine's south edge (um)
TOP_RESET_REPEATER ?= BUFx8_ASAP7_75t_R
TOP_RESET_ROW_UM ?= 12
# scan_clk0's trunk to the core mux: the repeater, its spacing and the first
# one's distance from the west edge (um)
TOP_SCAN_TRUNK_REPEATER ?= BUFx12f_ASAP7_75t_R
TOP_SCAN_TRUNK_UM ?= 100
TOP_SCAN_TRUNK_START_UM ?= 8

# Scan chains of the top's own flops: scan_in and scan_out 100 to 143
TOP_SCAN_FIRST ?= 100
TOP_SCAN_CHAINS ?= 44
TOP_SCAN_CHAIN_MAX ?= 500

# Fanout bound of the placement's repair, which also builds the scan enable trees
TOP_MAX_FANOUT ?= 32

# Layout stages: $(call TOP_STAGE,INPUT_DB,OUTPUT_DB,SCRIPT)
# Every stage stops on a constraint that matches nothing, an illegal
# partition place or an unconnected supply pin, and from the scan stitch on
# also on an unconstrained endpoint.
export TOP_FLOW TOP_THREADS TOP_NETLIST TOP_SPINE_HEIGHT
export TOP_LEFS TOP_LIBS PLATFORM TOP_DONT_USE TOP_PLACE_DENSITY TOP_GPL_OPTIONS TOP_PIN_FIELD_BAND TOP_PIN_FIELD_DENSITY
export TOP_SCAN_FIRST TOP_SCAN_CHAINS TOP_SCAN_CHAIN_MAX TOP_MAX_FANOUT
export TOP_LONG_NET_UM TOP_LONG_NET_LAYERS TOP_LONG_WIRE_PINS TOP_LONG_WIRE_PORTS TOP_FAST_NET_LAYERS TOP_RESET_REPEATER TOP_RESET_ROW_UM TOP_SCAN_TRUNK_REPEATER TOP_SCAN_TRUNK_UM TOP_SCAN_TRUNK_START_UM
TOP_STAGE = REPORTS_DIR=$(TOP_BUILD)/reports TOP_INPUT_DB=$(1) TOP_OUTPUT_DB=$(2) \
	$(TOP_LAYOUT_TOOL) -log $(basename $(2)).log $(3) >/dev/null
TOP_COMMON := $(TOP_FLOW)/load.tcl flow/common/checks.tcl tools/layout.tcl $(wildcard constraints/bittern_eap.*.sdc)

# Content stamps, as the partition's stages have: a stage runs again when the
# hash of its scripts, its input database and the flow's settings changes,
# not when their dates do. $(call top_stamp,FILES,SETTINGS) rewrites $@ only
# when the hash changes.
define top_stamp
@mkdir -p $(dir $@)
@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi
endef
# Every setting that a layout stage reads, and the thread count, since runs
# repeat exactly only at a fixed one
TOP_SETTINGS = $(TOP_THREADS) $(TOP_SPINE_HEIGHT) $(TOP_PLACE_DENSITY) $(TOP_GPL_OPTIONS) $(TOP_PIN_FIELD_BAND) \
  $(TOP_PIN_FIELD_DENSITY) $(TOP_SCAN_FIRST) $(TOP_SCAN_CHAINS) $(TOP_SCAN_CHAIN_MAX) $(TOP_MAX_FANOUT) $(TOP_DONT_USE) \
  $(TOP_CTS_MAX_SKEW) $(TOP_CTS_MAX_SLEW) $(TOP_HOLD_MARGIN) $(TOP_ROUTED_HOLD_MARGIN) $(TOP_SETUP_MARGIN) \
  $(TOP_ROUTE_SETUP_ALLOWANCE) $(TOP_ROUTE_HOLD_ALLOWANCE) $(TOP_ROUTE_ANYWAY) $(TOP_ROUTE_SEED) $(TOP_SHIFT_BALANCE_CELL_PS) $(TOP_SHIFT_BALANCE_MASTER) \
  $(TOP_SOURCES) $(notdir $(TOP_LIBS)) $(HOLD_CELLS) $(HOLD_BUFFER_PERCENT) \
  $(TOP_LONG_NET_UM) $(TOP_LONG_NET_LAYERS) $(TOP_LONG_WIRE_PINS) $(TOP_LONG_WIRE_PORTS) $(TOP_FAST_NET_LAYERS) $(TOP_FILL_CELLS) \
  $(TOP_RESET_REPEATER) $(TOP_RESET_ROW_UM) \
  $(TOP_SCAN_TRUNK_REPEATER) $(TOP_SCAN_TRUNK_UM) $(TOP_SCAN_TRUNK_START_UM)
# A layout stage: $(call top_layout_stage,OUTPUT,INPUT_DB,SCRIPTS,OTHER_INPUTS,CORNERS,PREFIX)
# runs the first script on the input database when the stamp changes
define top_layout_stage
$(TOP_BUILD)/$(1).stamp: $(3) $(4) $(if $(2),$(TOP_BUILD)/$(2).odb) FORCE
	$$(call top_stamp,$(3) $(4) $(if $(2),$(TOP_BUILD)/$(2).odb),$$(TOP_SETTINGS) $(6))
$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).stamp
	mkdir -p $(TOP_BUILD)/reports
	$(6) $$(call $(if $(5),TOP_CORNER_STAGE,TOP_STAGE),$(if $(2),$(TOP_BUILD)/$(2).odb),$$@,$(firstword $(3))) || { rm -f $$<; exit 1; }
endef

.PHONY: top-synth top-floorplan top-grid top-gpl top-place top-groute top-pictures top-ir \
	place-top early-top ci-top top-modes budgets-top check-bumps check-bumps-selftest top-cts top-shift \
	top-route top-eco final-top check-budgets check-budgets-selftest

$(eval $(call top_layout_stage,1_floorplan,,$(TOP_FLOW)/floorplan.tcl $(TOP_COMMON),$(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB) $(TOP_NETLIST),,))

$(eval $(call top_layout_stage,2_pins,1_floorplan,$(TOP_FLOW)/pins.tcl $(TOP_COMMON),,,))

$(eval $(call top_layout_stage,3_strip,2_pins,$(TOP_FLOW)/buffer_strip.tcl $(TOP_COMMON),,,))

$(eval $(call top_layout_stage,4_grid,3_strip,$(TOP_FLOW)/power_grid.tcl $(TOP_FLOW)/bumps.tcl $(TOP_COMMON),,,TOP_SOURCES=$(TOP_SOURCES)))

$(eval $(call top_layout_stage,5_scan,4_grid,$(TOP_FLOW)/scan_swap.tcl $(TOP_COMMON),,,))

$(eval $(call top_layout_stage,6_gpl,5_scan,$(TOP_FLOW)/global_place.tcl $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/reset_tree.tcl $(TOP_FLOW)/scan_trunk.tcl tools/layout.tcl $(TOP_COMMON),,,))

$(eval $(call top_layout_stage,7_place,6_gpl,$(TOP_FLOW)/place.tcl $(TOP_COMMON),,,))

# From the clock tree on, both corners are loaded: setup binds at the slow
# corner and hold at the fast one. Each corner's partition view was written in
# a session of its own.
TOP_CTS_MAX_SKEW ?= 20
TOP_CTS_MAX_SLEW ?= 45
TOP_HOLD_MARGIN ?= 10
TOP_ROUTED_HOLD_MARGIN ?= 6
TOP_SETUP_MARGIN ?= 12
# The judgement before detailed routing: slack at global route within these
# allowances (ps). The hold allowance covers the engine-response inputs, whose
# hold at the fast corner and setup at the slow one repair balances in a
# session with both corners loaded, which counts their budgets from another
# register than sign-off does; the port ECO closes them after routing, one
# corner a session (with the partition's context hold budget cut to 20 ps they
# read -6.8 ps of hold at global route).
TOP_ROUTE_SETUP_ALLOWANCE ?= 20
TOP_ROUTE_HOLD_ALLOWANCE ?= 10
# 1 routes in detail past a missed judgement, for a first look only
TOP_ROUTE_ANYWAY ?= 0
# The detailed router's seed
TOP_ROUTE_SEED ?= 0
TOP_PARTITION_GDS ?= build/partition/9_final.gds
# Fill: decap cells first, largest first, then plain fill for the gaps, of
# both threshold voltages; 1.8 million one-site fill cells made most of the
# routed database before (runs/top-layout.rst)
TOP_FILL_CELLS ?= $(foreach vt,R L,$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(vt)) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export TOP_FILL_CELLS
# Liberty of one corner for the top's sessions
top_corner_libs = $(foreach vt,$(TOP_VT_TAGS),$(foreach kind,AO OA SIMPLE,$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz) $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib \
	$(TOP_PARTITION_ABSTRACT)/eap_partition_$(1).lib
# The sessions that judge the top as sign-off does (make top-corners, flat
# timing) read the kit's sequential Liberty through run-time copies without
# the clock gates' condition on their clock arc, as sign-off reads it
# (scripts/ungate_liberty.py). With the kit's files OpenROAD's timer passes no
# edge through a gate whose SE is held at 1, which in shift is every gate, and
# the port budgets count from another register: on the trim stage of commit
# 3b4eaf4's flow the engine returns read up to 2.7 ps more shift hold at FF
# than with the copies, and 13,137 more endpoints, scan links behind the
# gates, came under 40 ps (the worst at +10.0 ps). The layout stages, the port
# ECO among them, keep the kit's files: the port ECO on the copies, with up
# to eight rounds and settling rounds after them (commits eaafbd2 to 516c631,
# runs/top-layout.rst), ended at +10.2 ps setup and +4.3 ps shift hold at
# best, no better than on the kit's files.
GATE_LIB_DIR := build/liberty
$(GATE_LIB_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib scripts/ungate_liberty.py
	@mkdir -p $(dir $@)
	python3 scripts/ungate_liberty.py $< $@ --expect 10
# The copy must fail on a kit file whose gates hold another count of conditions
.PHONY: ungate-liberty-selftest
ungate-liberty-selftest:
	@mkdir -p $(GATE_LIB_DIR)/selftest
	if python3 scripts/ungate_liberty.py $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  $(GATE_LIB_DIR)/selftest/wrong_count.lib --expect 11; then echo "the copy passed a wrong count"; exit 1; fi
	test ! -e $(GATE_LIB_DIR)/selftest/wrong_count.lib
	@echo "Liberty copy self-test passed: a wrong count fails and writes no copy"
ungated_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(GATE_LIB_DIR)/$(notdir $(lib)),$(lib)))
top_timing_libs = $(call ungated_libs,$(call top_corner_libs,$(1)))
TOP_GATE_LIBS = $(filter $(GATE_LIB_DIR)/%,$(foreach corner,SS TT FF,$(call top_timing_libs,$(corner))))
TOP_SLOW_LIBS = $(filter-out %/eap_partition_SS.lib,$(call top_corner_libs,SS)) $(TOP_BUDGET_VIEW)
TOP_FAST_LIBS = $(call top_corner_libs,FF)
export TOP_CTS_MAX_SKEW TOP_CTS_MAX_SLEW TOP_HOLD_MARGIN TOP_ROUTED_HOLD_MARGIN TOP_SETUP_MARGIN
export TOP_ROUTE_SETUP_ALLOWANCE TOP_ROUTE_HOLD_ALLOWANCE TOP_ROUTE_ANYWAY TOP_ROUTE_SEED TOP_PARTITION_GDS
export TOP_SLOW_LIBS TOP_FAST_LIBS
TOP_CORNER_STAGE = TOP_CORNERS=1 $(call TOP_STAGE,$(1),$(2),$(3))

# Delay cells before the scan_clk0 inputs of the group 0 and register clock
# muxes, which bring partitions 0 and 1 and the register bridge to the rest of
# scan_clk0's registers while shifting; their number comes from the tree
# (cts.tcl), at about 75 ps a cell at the slow corner
TOP_SHIFT_BALANCE_CELL_PS ?= 75
TOP_SHIFT_BALANCE_MASTER ?= HB4xp67_ASAP7_75t_R
export TOP_SHIFT_BALANCE_CELL_PS TOP_SHIFT_BALANCE_MASTER

$(eval $(call top_layout_stage,8_cts,7_place,$(TOP_FLOW)/cts.tcl tools/layout.tcl $(TOP_COMMON),,1,))

$(eval $(call top_layout_stage,9_groute,8_cts,$(TOP_FLOW)/global_route.tcl tools/layout.tcl $(TOP_COMMON),,1,))

$(eval $(call top_layout_stage,10_route,9_groute,$(TOP_FLOW)/route.tcl tools/layout.tcl $(TOP_COMMON),,1,))

$(eval $(call top_layout_stage,11_eco,10_route,$(TOP_FLOW)/eco.tcl tools/layout.tcl $(TOP_COMMON),,1,))

# The same ECO in shift mode, on the shift constraints: the other stages time
# the flow's variant of the functional file, which holds the shift clocks low
$(eval $(call top_layout_stage,11_shift,11_eco,$(TOP_FLOW)/eco.tcl tools/layout.tcl $(TOP_COMMON),,1,TOP_MODE=shift))

# Delay cells taken back where they cost setup at the slow corner and hold
# keeps its margin at the fast one without them (trim_hold.tcl); with a hold
# margin of 7 ps the rerouted paths ended at -1.4 ps of hold (FF), with 12 ps
# at +3.0
TOP_TRIM_SETUP_PS ?= 12
TOP_TRIM_HOLD_PS ?= 12
export TOP_TRIM_SETUP_PS TOP_TRIM_HOLD_PS
$(eval $(call top_layout_stage,11_trim,11_shift,$(TOP_FLOW)/trim_hold.tcl tools/layout.tcl $(TOP_COMMON),,1,TOP_MODE_TRIM=$(TOP_TRIM_SETUP_PS)_$(TOP_TRIM_HOLD_PS)))

# Port ECO (port_eco_rounds.py): rounds of edits on the delay cells of port
# paths, each round judged by sessions of one mode at one corner, as sign-off
# times them, since a session with both corners loaded counts the port budgets
# from another register (on commit b787ec9's layout it read -22.0 ps of setup
# at the slow corner where the sessions of one corner read -3.9). A session
# lists the endpoints under its window (ps), which must exceed what one edit
# can cost there. The targets leave 5 and 4 ps over the judgement of make
# top-corners: the fill of the final stage took 1.8 ps of hold from the
# ECO's last view, and sign-off's own extraction read 1.7 ps less setup than
# make top-corners on the layout of b787ec9.
# Up to six rounds, and the last round's edits timed once more (the view
# that the stage's log ends with): with four, the last round's edits went
# untimed and left one shift-mode hold path at +4.0 ps against the +5 ps
# margin.
TOP_PORT_ROUNDS ?= 6
TOP_PORT_SETUP_PS ?= 15
TOP_PORT_HOLD_PS ?= 9
TOP_PORT_SESSIONS ?= func:SS:max:150 func:TT:min:60 func:FF:min:40 shift:SS:min:120 shift:TT:min:60 shift:FF:min:40
TOP_PORT_JOBS ?= 3
TOP_PORT_THREADS ?= 2
TOP_PORT_DIR = $(TOP_BUILD)/port_eco
# The sessions extract and time the stage with OpenROAD's extractor and timer,
# which sign-off uses (extract_spef.tcl, port_facts.tcl): the layout tool's
# extraction has no coupling capacitance, and with it a shift-mode hold path
# of the register bridge read 10.6 ps where sign-off read -0.28 ps. Each round also
# times slew there (slew_facts.tcl) and puts a repeater halfway along each net
# with a pin over TOP_PORT_SLEW_SHARE of the kit's 320 ps limit: the layout
# tool's timer read 210 ps at the end of a 173 um net where sign-off read 329.
TOP_PORT_SLEW_SHARE ?= 0.9
TOP_PORT_SLEW_LIMIT_PS ?= 320
$(TOP_BUILD)/11_ports.stamp: $(TOP_FLOW)/port_facts.tcl $(TOP_FLOW)/port_edit.tcl $(TOP_FLOW)/slew_facts.tcl $(TOP_FLOW)/extract_spef.tcl \
  scripts/port_eco.py scripts/port_eco_rounds.py \
  tools/layout.tcl $(TOP_COMMON) $(TOP_BUILD)/11_trim.odb FORCE
	$(call top_stamp,$(filter-out FORCE,$^),$(TOP_SETTINGS) $(TOP_PORT_ROUNDS) $(TOP_PORT_SETUP_PS) $(TOP_PORT_HOLD_PS) $(TOP_PORT_SESSIONS) $(TOP_PORT_JOBS) $(TOP_PORT_THREADS) $(TOP_PORT_SLEW_SHARE) $(TOP_PORT_SLEW_LIMIT_PS))
$(TOP_BUILD)/11_ports.odb: $(TOP_BUILD)/11_ports.stamp
	python3 scripts/port_eco_rounds.py --input $(TOP_BUILD)/11_trim.odb --output $@ --dir $(TOP_PORT_DIR) \
	  --facts-tool "$(subst -threads $(TOP_THREADS),-threads $(TOP_PORT_THREADS),$(TOP_LAYOUT_TOOL))" \
	  --edit-tool "$(TOP_LAYOUT_TOOL)" --slew-tool "$(TOP_SLEW_TOOL)" --facts-in-signoff-timer --slew-share $(TOP_PORT_SLEW_SHARE) \
	  --slew-limit-ps $(TOP_PORT_SLEW_LIMIT_PS) --rounds $(TOP_PORT_ROUNDS) --jobs $(TOP_PORT_JOBS) --threads $(TOP_PORT_THREADS) \
	  --sessions "$(TOP_PORT_SESSIONS)" $(foreach corner,SS TT FF,--libs "$(corner)=$(call top_corner_libs,$(corner))") \
	  --setup-ps $(TOP_PORT_SETUP_PS) --hold-ps $(TOP_PORT_HOLD_PS) || { rm -f $<; exit 1; }
top-ports: $(TOP_BUILD)/11_ports.odb

# Margin ECO (margin_eco.py): one round of cell swaps on the endpoints still
# under the port ECO's targets, each candidate swap timed in sign-off's
# extractor and timer with the wires kept, one mode at one corner a session
# (swap_facts.tcl), and the swaps made in the port ECO's edit session. The
# port ECO's rounds left four counter/meter returns at +4.3 to +4.6 ps of
# shift hold at FF in sign-off's sessions (layout of commit 3b4eaf4), 0.7 ps
# under the closing margin, where setup at SS had 30 to 44 ps: their delay
# cells come in steps of 5 to 10 ps at FF, and a swap's cost taken from a
# master's median was off by about 2 ps. The masters may take each other's
# place: the hold ladder and the buffers of the same rows, in both threshold
# voltages, which puts finer steps between the ladder's. The sessions read the
# Liberty copies that sign-off reads (ungate_liberty.py). A net with a pin
# over TOP_MARGIN_SLEW_SHARE of the kit's limit at SS takes a repeater, as in
# the port ECO: sign-off's electrical check read 386 ps at a load buffer on
# the layout of commit 3b4eaf4, whose port ECO had left that net after its
# last slew session.
TOP_MARGIN_SLEW_SHARE ?= 0.95
TOP_MARGIN_SETUP_PS ?= 15
TOP_MARGIN_HOLD_PS ?= 9
TOP_MARGIN_SESSIONS ?= func:SS:max capture:SS:max bist:SS:max func:FF:min shift:FF:min capture:FF:min bist:FF:min
TOP_MARGIN_MASTERS ?= $(foreach cell,HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2 BUFx3 BUFx4 BUFx4f BUFx5,$(foreach vt,R L,$(cell)_ASAP7_75t_$(vt)))
TOP_MARGIN_JOBS ?= 4
TOP_MARGIN_DIR = $(TOP_BUILD)/margin_eco
$(TOP_BUILD)/11_margin.stamp: $(TOP_FLOW)/swap_facts.tcl $(TOP_FLOW)/port_edit.tcl $(TOP_FLOW)/extract_spef.tcl \
  scripts/margin_eco.py tools/layout.tcl $(TOP_COMMON) $(TOP_BUILD)/11_ports.odb FORCE
	$(call top_stamp,$(filter-out FORCE,$^),$(TOP_SETTINGS) $(TOP_MARGIN_SETUP_PS) $(TOP_MARGIN_HOLD_PS) $(TOP_MARGIN_SESSIONS) $(TOP_MARGIN_MASTERS) $(TOP_MARGIN_SLEW_SHARE) $(TOP_PORT_SLEW_LIMIT_PS) $(TOP_GATE_LIBS))
$(TOP_BUILD)/11_margin.odb: $(TOP_BUILD)/11_margin.stamp $(TOP_GATE_LIBS)
	python3 scripts/margin_eco.py --input $(TOP_BUILD)/11_ports.odb --output $@ --dir $(TOP_MARGIN_DIR) \
	  --timer-tool "$(TOP_SLEW_TOOL)" --edit-tool "$(TOP_LAYOUT_TOOL)" --jobs $(TOP_MARGIN_JOBS) \
	  --sessions "$(TOP_MARGIN_SESSIONS)" $(foreach corner,SS TT FF,--libs "$(corner)=$(call top_timing_libs,$(corner))") \
	  --masters "$(TOP_MARGIN_MASTERS)" --slew-share $(TOP_MARGIN_SLEW_SHARE) --slew-limit-ps $(TOP_PORT_SLEW_LIMIT_PS) \
	  --repeater BUFx6f_ASAP7_75t_R --setup-ps $(TOP_MARGIN_SETUP_PS) --hold-ps $(TOP_MARGIN_HOLD_PS) > $(TOP_BUILD)/11_margin.log 2>&1 \
	  || { rm -f $<; tail -n 20 $(TOP_BUILD)/11_margin.log; exit 1; }
	tail -n 30 $(TOP_BUILD)/11_margin.log
top-margin: $(TOP_BUILD)/11_margin.odb

$(eval $(call top_layout_stage,12_final,11_margin,$(TOP_FLOW)/final.tcl tools/layout.tcl $(TOP_COMMON),$(TOP_PARTITION_GDS),1,))

top-floorplan: $(TOP_BUILD)/3_strip.odb
top-grid: $(TOP_BUILD)/4_grid.odb
top-gpl: $(TOP_BUILD)/6_gpl.odb
top-place: $(TOP_BUILD)/7_place.odb
top-cts: $(TOP_BUILD)/8_cts.odb
top-shift: $(TOP_BUILD)/11_shift.odb
top-groute: $(TOP_BUILD)/9_groute.odb
top-route: $(TOP_BUILD)/10_route.odb
top-eco: $(TOP_BUILD)/11_eco.odb
final-top: $(TOP_BUILD)/12_final.odb
place-top: top-place

# Early sign-off of the top: constraints and taps in every mode and corner.
# CI gives it the synthesized netlist, since it doesn't place the top;
# TOP_EARLY_INPUT=$(TOP_BUILD)/9_groute.def judges the placed design.
TOP_EARLY_INPUT ?= $(TOP_BUILD)/1_synth.v
TOP_EARLY_CORES ?= $(TOP_THREADS)
early-top: $(TOP_EARLY_INPUT)
	signoff run signoff/bittern_eap.toml --early $< --out build/signoff-early/bittern_eap -j $(TOP_EARLY_CORES)

# What CI runs for the top
ci-top: top-synth
	$(MAKE) early-top TOP_EARLY_INPUT=$(TOP_BUILD)/1_synth.v

# Mode timing on the placed design, for the run records:
# make top-modes TOP_MODE_STAGE=7_place (placement parasitics)
TOP_MODE_STAGE ?= 7_place
TOP_MODE_RUNS ?= func:SS shift:SS shift:FF
top-modes: $(TOP_BUILD)/$(TOP_MODE_STAGE).odb
	$(foreach run,$(TOP_MODE_RUNS),TOP_MODE=$(word 1,$(subst :, ,$(run))) \
	TOP_LIBS="$(call top_corner_libs,$(word 2,$(subst :, ,$(run))))" \
	TOP_MODE_ROUTED=0 \
	TOP_MODE_REPORT=$(TOP_BUILD)/reports/$(TOP_MODE_STAGE)_$(subst :,_,$(run)) \
	REPORTS_DIR=$(TOP_BUILD)/reports TOP_INPUT_DB=$< TOP_OUTPUT_DB= \
	$(TOP_LAYOUT_TOOL) -log $(TOP_BUILD)/reports/$(TOP_MODE_STAGE)_$(subst :,_,$(run)).log \
	$(TOP_FLOW)/mode_timing.tcl >/dev/null && ) true

# Timing of a routed stage as sign-off times it: the stage extracted by
# OpenROAD's extractor (extract_spef.tcl), each mode at each corner in a
# session of its own in OpenROAD's timer (corner_timing.tcl), both of which
# sign-off uses, then the judgement against the closing margins: every mode
# and corner at least TOP_JUDGE_SETUP_PS of setup and TOP_JUDGE_HOLD_PS of
# hold. The layout tool's extraction and timer read a shift hold path at FF
# 10.6 ps better than sign-off; these read it as sign-off did.
TOP_TIMING_STAGE ?= 12_final
TOP_CORNER_DIR ?= $(TOP_BUILD)/corners
TOP_CORNER_MODES ?= func shift capture bist
TOP_CORNER_CORNERS ?= SS TT FF
TOP_CORNER_JOBS ?= 4
TOP_CORNER_THREADS ?= 3
TOP_JUDGE_SETUP_PS ?= 10
TOP_JUDGE_HOLD_PS ?= 5
top_corner_command = TOP_MODE=$(1) TOP_CORNER_NAME=$(2) TOP_LIBS="$(call top_timing_libs,$(2))" \
	TOP_CORNER_REPORT=$(TOP_CORNER_DIR)/$(1)_$(2) TOP_CORNER_DEF=$(TOP_BUILD)/$(TOP_TIMING_STAGE).def \
	TOP_CORNER_SPEF=$(TOP_CORNER_DIR)/extracted.spef \
	$(TOP_SLEW_TOOL) $(TOP_FLOW)/corner_timing.tcl > $(TOP_CORNER_DIR)/$(1)_$(2).log 2>&1
TOP_CORNER_JUDGE = python3 scripts/judge_corners.py --setup-ps $(TOP_JUDGE_SETUP_PS) --hold-ps $(TOP_JUDGE_HOLD_PS) \
	--modes "$(TOP_CORNER_MODES)" --corners "$(TOP_CORNER_CORNERS)"
.PHONY: top-corners top-corners-selftest
top-corners: $(TOP_BUILD)/$(TOP_TIMING_STAGE).odb $(TOP_GATE_LIBS)
	rm -rf $(TOP_CORNER_DIR) && mkdir -p $(TOP_CORNER_DIR)
	TOP_EXTRACT_DEF=$(TOP_BUILD)/$(TOP_TIMING_STAGE).def TOP_EXTRACT_SPEF=$(TOP_CORNER_DIR)/extracted.spef \
	  $(TOP_SLEW_TOOL) $(TOP_FLOW)/extract_spef.tcl > $(TOP_CORNER_DIR)/extract.log 2>&1
	test -s $(TOP_CORNER_DIR)/extracted.spef
	$(foreach mode,$(TOP_CORNER_MODES),$(foreach corner,$(TOP_CORNER_CORNERS),\
	echo '$(call top_corner_command,$(mode),$(corner)) || { echo "$(mode) $(corner) failed: $(TOP_CORNER_DIR)/$(mode)_$(corner).log"; exit 1; }' \
	  >> $(TOP_CORNER_DIR)/commands.sh$(newline)))
	xargs -P $(TOP_CORNER_JOBS) -d '\n' -I{} sh -c '{}' < $(TOP_CORNER_DIR)/commands.sh
	cat $(TOP_CORNER_DIR)/*.txt > $(TOP_CORNER_DIR)/summary.txt
	$(TOP_CORNER_JUDGE) $(TOP_CORNER_DIR)/summary.txt

# The judgement on broken copies of the summary must fail: a line short of
# its margin, and a mode and corner left out
top-corners-selftest:
	test -s $(TOP_CORNER_DIR)/summary.txt
	rm -rf $(TOP_CORNER_DIR)/selftest && mkdir -p $(TOP_CORNER_DIR)/selftest
	sed -E '1s/wns [-0-9.]+/wns 9.9/' $(TOP_CORNER_DIR)/summary.txt > $(TOP_CORNER_DIR)/selftest/short.txt
	head -n 1 $(TOP_CORNER_DIR)/summary.txt | grep -q " setup " || { echo "the summary's first line is not a setup line"; exit 1; }
	if $(TOP_CORNER_JUDGE) $(TOP_CORNER_DIR)/selftest/short.txt > $(TOP_CORNER_DIR)/selftest/short.log; then \
	  echo "the corner judgement passed a setup slack of 9.9 ps"; exit 1; fi
	grep -q "FAIL" $(TOP_CORNER_DIR)/selftest/short.log
	sed '$$d' $(TOP_CORNER_DIR)/summary.txt > $(TOP_CORNER_DIR)/selftest/missing.txt
	if $(TOP_CORNER_JUDGE) $(TOP_CORNER_DIR)/selftest/missing.txt > $(TOP_CORNER_DIR)/selftest/missing.log; then \
	  echo "the corner judgement passed a summary with a line missing"; exit 1; fi
	grep -q "missing" $(TOP_CORNER_DIR)/selftest/missing.log
	@echo "corner judgement self-test passed: both broken summaries fail"

# Partition port budgets from the globally routed top, slow corner, func mode
TOP_BUDGET_REPORT ?= $(TOP_BUILD)/reports/partition_budgets.txt
budgets-top: $(TOP_BUILD)/9_groute.odb
	mkdir -p $(TOP_BUILD)/reports
	rm -f $(TOP_BUDGET_REPORT)
	TOP_MODE=func TOP_LIBS="$(call top_corner_libs,SS)" TOP_BUDGET_REPORT=$(TOP_BUDGET_REPORT) \
	REPORTS_DIR=$(TOP_BUILD)/reports TOP_INPUT_DB=$< TOP_OUTPUT_DB= \
	$(TOP_LAYOUT_TOOL) -log $(TOP_BUILD)/reports/partition_budgets.log $(TOP_FLOW)/partition_budgets.tcl >/dev/null
	cat $(TOP_BUDGET_REPORT)

# The top's share of each partition port group held to the partition's
# committed budget (its sign-off configuration's port entries, and rst_n's
# 500 ps share of its one-cycle bound); the self-test tightens one budget and
# cuts the report short, and each copy must fail, while budgets of 990 ps
# must pass.
TOP_RESET_BUDGET_PS := 500
TOP_BUDGET_CHECK = python3 scripts/check_budgets.py --reset-budget-ps $(TOP_RESET_BUDGET_PS)
check-budgets: budgets-top
	$(TOP_BUDGET_CHECK) --report $(TOP_BUDGET_REPORT) --config signoff/eap_partition.toml
check-budgets-selftest: budgets-top
	rm -rf $(TOP_BUILD)/budget_selftest && mkdir -p $(TOP_BUILD)/budget_selftest
	sed 's/^input_ns = \[0.0, 0.735\]/input_ns = [0.0, 0.1]/' signoff/eap_partition.toml > $(TOP_BUILD)/budget_selftest/tight.toml
	! cmp -s signoff/eap_partition.toml $(TOP_BUILD)/budget_selftest/tight.toml
	if $(TOP_BUDGET_CHECK) --report $(TOP_BUDGET_REPORT) --config $(TOP_BUILD)/budget_selftest/tight.toml \
	  > $(TOP_BUILD)/budget_selftest/tight.log; then echo "the budget check passed a tightened budget"; exit 1; fi
	grep -q "^check budgets lookup_rsp FAIL" $(TOP_BUILD)/budget_selftest/tight.log
	sed -E 's/^(input|output)_ns = \[0.0, 0\.[0-9]+\]/\1_ns = [0.0, 0.99]/' signoff/eap_partition.toml > $(TOP_BUILD)/budget_selftest/loose.toml
	python3 scripts/check_budgets.py --reset-budget-ps 990 --report $(TOP_BUDGET_REPORT) \
	  --config $(TOP_BUILD)/budget_selftest/loose.toml > $(TOP_BUILD)/budget_selftest/loose.log \
	  || { cat $(TOP_BUILD)/budget_selftest/loose.log; echo "the budget check failed budgets of 990 ps"; exit 1; }
	head -n 5 $(TOP_BUDGET_REPORT) > $(TOP_BUILD)/budget_selftest/short.txt
	if $(TOP_BUDGET_CHECK) --report $(TOP_BUILD)/budget_selftest/short.txt --config signoff/eap_partition.toml \
	  > $(TOP_BUILD)/budget_selftest/short.log; then echo "the budget check passed a report cut short"; exit 1; fi
	grep -q "FAIL: not in the report" $(TOP_BUILD)/budget_selftest/short.log
	@echo "budget check self-test passed: both broken inputs fail, loose budgets pass"

# Bumps against the package pitch: the power grid stage's bump list, the
# sign-off feed points and the grid's M9 straps
TOP_BUMP_CHECK = python3 scripts/check_bumps.py --def $(TOP_BUILD)/4_grid.def
check-bumps: $(TOP_BUILD)/4_grid.odb
	$(TOP_BUMP_CHECK) --bumps $(TOP_BUILD)/4_grid_bumps.txt --sources $(TOP_SOURCES)

# The same check on broken copies must fail, each on its broken rule
TOP_BUMP_SELFTEST := $(TOP_BUILD)/bump_selftest
TOP_BUMP_CASES := offset:spacing alike:checkerboard feed:feed count:count
check-bumps-selftest: $(TOP_BUILD)/4_grid.odb
	rm -rf $(TOP_BUMP_SELFTEST)
	python3 scripts/break_bumps.py --bumps $(TOP_BUILD)/4_grid_bumps.txt --sources $(TOP_SOURCES) --out $(TOP_BUMP_SELFTEST)
	@$(foreach case,$(TOP_BUMP_CASES),\
	if $(TOP_BUMP_CHECK) --bumps $(TOP_BUMP_SELFTEST)/$(word 1,$(subst :, ,$(case)))_bumps.txt \
	  --sources $(TOP_BUMP_SELFTEST)/$(word 1,$(subst :, ,$(case)))_power.toml > $(TOP_BUMP_SELFTEST)/$(word 1,$(subst :, ,$(case))).log; then \
	  echo "the bump check passed the broken copy $(word 1,$(subst :, ,$(case)))"; exit 1; fi; \
	grep -q "^check bumps $(word 2,$(subst :, ,$(case))) FAIL" $(TOP_BUMP_SELFTEST)/$(word 1,$(subst :, ,$(case))).log \
	  || { cat $(TOP_BUMP_SELFTEST)/$(word 1,$(subst :, ,$(case))).log; echo "the copy $(word 1,$(subst :, ,$(case))) failed, but not on $(word 2,$(subst :, ,$(case)))"; exit 1; }; \
	echo "== broken copy $(word 1,$(subst :, ,$(case)))"; grep "^check" $(TOP_BUMP_SELFTEST)/$(word 1,$(subst :, ,$(case))).log;) true
	@echo "bump check self-test passed: every broken copy fails on its rule"

# Pictures of a stage's DEF: make top-pictures TOP_PICTURE_STAGE=4_grid
TOP_PICTURE_STAGE ?= 4_grid
top-pictures: $(TOP_BUILD)/$(TOP_PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_DEF=$(TOP_BUILD)/$(TOP_PICTURE_STAGE).def \
	TOP_PICTURE_PREFIX=$(TOP_BUILD)/$(TOP_PICTURE_STAGE)_ \
	$(TOP_PICTURE_TOOL) $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/$(TOP_PICTURE_STAGE)_pictures.log 2>&1

# Static IR estimate of the placed top before sign-off, with each partition
# at a power of TOP_PARTITION_MW
TOP_PARTITION_MW ?= 35
top-ir: $(TOP_BUILD)/7_place.odb
	TOP_MODE=func REPORTS_DIR=$(TOP_BUILD)/reports TOP_INPUT_DB=$< TOP_OUTPUT_DB= TOP_SOURCES=$(TOP_SOURCES) TOP_PARTITION_MW=$(TOP_PARTITION_MW) \
	$(TOP_LAYOUT_TOOL) -log $(TOP_BUILD)/7_place_ir.log $(TOP_FLOW)/ir_estimate.tcl >/dev/null
