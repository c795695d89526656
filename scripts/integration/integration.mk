# Figures of the integration notes, written into doc/ from the routed top,
# its scan chain trace, its bump list and the constraints (Bittern-EAP
# integration notes)

.PHONY: integration-notes

INTEGRATION := build/integration
INTEGRATION_SCRIPTS := scripts/integration
INTEGRATION_TOP_DB ?= build/top/12_final.odb
INTEGRATION_TOP_NETLIST ?= build/top/12_final.v
INTEGRATION_TOP_DEF ?= build/top/12_final.def
INTEGRATION_PARTITION_ABSTRACT ?= build/partition/abstract
INTEGRATION_CHAINS ?= build/scan_shift/top/chains.json
INTEGRATION_BUMPS ?= build/top/4_grid_bumps.txt
INTEGRATION_CORNERS := SS TT FF
INTEGRATION_MODES := func shift
INTEGRATION_JOBS ?= 2
INTEGRATION_THREADS ?= 4
INTEGRATION_CONSTRAINTS := $(wildcard constraints/bittern_eap.*.sdc)

INTEGRATION_DOCS := doc/integration_timing.rst doc/integration_scan.rst doc/integration_exceptions.rst \
  doc/integration_power.rst
integration-notes: $(INTEGRATION_DOCS)

# The other builds' files are never prerequisites here, so that make cannot
# reach into their rules and rebuild a layout. A listing of their hashes
# stands in for them: $(call integration_hashes,FILES) rewrites $@ only when
# the content of FILES changed.
define integration_hashes
@mkdir -p $(@D)
@for file in $(1); do test -f $$file || { echo "integration notes: $$file is missing"; exit 1; }; done
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "integration notes: new inputs in $@"; fi
endef
INTEGRATION_VIEWS = $(foreach corner,$(INTEGRATION_CORNERS),$(INTEGRATION_PARTITION_ABSTRACT)/eap_partition_$(corner).lib)
INTEGRATION_CHAIN_STAMP = $(dir $(INTEGRATION_CHAINS))input.stamp
$(INTEGRATION)/layout.sha: FORCE
	$(call integration_hashes,$(INTEGRATION_TOP_DB) $(INTEGRATION_VIEWS))
$(INTEGRATION)/chains.sha: FORCE
	$(call integration_hashes,$(INTEGRATION_CHAINS) $(INTEGRATION_CHAIN_STAMP) $(INTEGRATION_TOP_NETLIST))
$(INTEGRATION)/bumps.sha: FORCE
	$(call integration_hashes,$(INTEGRATION_BUMPS) $(INTEGRATION_TOP_DEF))

# Timing sessions, one for each mode and corner, INTEGRATION_JOBS at a time
# whatever make's own -j: the kit's cells of one corner and the partition's
# view of that corner
integration_libs = $(filter-out %/eap_partition_$(1).lib,$(call top_corner_libs,$(1))) \
  $(INTEGRATION_PARTITION_ABSTRACT)/eap_partition_$(1).lib
INTEGRATION_SESSIONS := $(foreach mode,$(INTEGRATION_MODES),$(foreach corner,$(INTEGRATION_CORNERS),$(mode)_$(corner)))
integration_session = INTEGRATION_MODE=$(word 1,$(subst _, ,$(1))) INTEGRATION_CORNER=$(word 2,$(subst _, ,$(1))) \
  INTEGRATION_LIBS="$(strip $(call integration_libs,$(word 2,$(subst _, ,$(1)))))" INTEGRATION_DB=$(INTEGRATION_TOP_DB) \
  INTEGRATION_OUT=$(INTEGRATION)/timing/$(1) INTEGRATION_THREADS=$(INTEGRATION_THREADS) REPORTS_DIR=$(INTEGRATION)/timing \
  $(subst -threads $(TOP_THREADS),-threads $(INTEGRATION_THREADS),$(TOP_LAYOUT_TOOL)) \
  -log $(INTEGRATION)/timing/$(1).log $(INTEGRATION_SCRIPTS)/timing.tcl > /dev/null \
  || { grep -v "^read \|^wrote " $(INTEGRATION)/timing/$(1).log | tail -3; echo "integration notes: session $(1) failed"; exit 1; }
$(foreach session,$(INTEGRATION_SESSIONS),$(INTEGRATION)/timing/$(session).txt) &: $(INTEGRATION)/layout.sha \
  $(INTEGRATION_CONSTRAINTS) $(INTEGRATION_SCRIPTS)/timing.tcl tools/layout.tcl flow/common/checks.tcl
	rm -rf $(INTEGRATION)/timing && mkdir -p $(INTEGRATION)/timing
	@$(foreach session,$(INTEGRATION_SESSIONS),echo '$(call integration_session,$(session))' >> $(INTEGRATION)/timing/commands.sh$(newline))
	xargs -P $(INTEGRATION_JOBS) -d '\n' -I{} sh -c '{}' < $(INTEGRATION)/timing/commands.sh

doc/integration_timing.rst: $(foreach session,$(INTEGRATION_SESSIONS),$(INTEGRATION)/timing/$(session).txt) \
  $(INTEGRATION)/layout.sha $(INTEGRATION_SCRIPTS)/timing_notes.py $(INTEGRATION_SCRIPTS)/notes.py
	python3 $(INTEGRATION_SCRIPTS)/timing_notes.py --sessions $(INTEGRATION)/timing --modes "$(INTEGRATION_MODES)" \
	  --corners "$(INTEGRATION_CORNERS)" --views $(INTEGRATION_PARTITION_ABSTRACT) --hashes $(INTEGRATION)/layout.sha \
	  --database $(INTEGRATION_TOP_DB) --out $@

# Chain list from the chain trace of make scan-shift-top, held to the shift
# constraints' chain table
doc/integration_scan.rst: $(INTEGRATION)/chains.sha constraints/bittern_eap.shift.sdc \
  $(INTEGRATION_SCRIPTS)/scan_notes.py $(INTEGRATION_SCRIPTS)/notes.py
	python3 $(INTEGRATION_SCRIPTS)/scan_notes.py --chains $(INTEGRATION_CHAINS) --trace-stamp $(INTEGRATION_CHAIN_STAMP) \
	  --netlist $(INTEGRATION_TOP_NETLIST) --hashes $(INTEGRATION)/chains.sha --constraints constraints/bittern_eap.shift.sdc \
	  --out $@

# Every exception of the top's constraints with its reason and proof
doc/integration_exceptions.rst: $(INTEGRATION_CONSTRAINTS) $(INTEGRATION)/chains.sha signoff/bittern_eap.toml \
  $(INTEGRATION_SCRIPTS)/exception_notes.py $(INTEGRATION_SCRIPTS)/notes.py
	python3 $(INTEGRATION_SCRIPTS)/exception_notes.py $(addprefix --constraints ,$(INTEGRATION_CONSTRAINTS)) \
	  --chains $(INTEGRATION_CHAINS) --signoff signoff/bittern_eap.toml --out $@

# Bump map, feed points and the IR shares of both levels
doc/integration_power.rst: $(INTEGRATION)/bumps.sha signoff/bittern_eap.power.toml signoff/bittern_eap.limits.toml \
  signoff/eap_partition.limits.toml $(INTEGRATION_SCRIPTS)/power_notes.py $(INTEGRATION_SCRIPTS)/notes.py
	python3 $(INTEGRATION_SCRIPTS)/power_notes.py --bumps $(INTEGRATION_BUMPS) --def $(INTEGRATION_TOP_DEF) --hashes $(INTEGRATION)/bumps.sha \
	  --sources signoff/bittern_eap.power.toml --top-limits signoff/bittern_eap.limits.toml \
	  --partition-limits signoff/eap_partition.limits.toml --out $@
