# Command lines of the synthesis, place-and-route and equivalence tools.
# The Makefile and the flow name none of them; they use the variables below.

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

# Synthesis of one level: $(call synthesize,LOG)
# Inputs come from the exported SYNTH_* variables of the calling target.
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl > $(1) 2>&1

# One layout stage: $(call layout,SCRIPT,LOG)
# Scripts are plain OpenROAD Tcl; their settings come from the environment.
layout = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# Pictures of a layout, in the open viewer under a virtual display (its own
# window mode fails to write images): $(call picture,SCRIPT,LOG)
picture = xvfb-run -a openroad -no_splash -exit $(1) > $(2) 2>&1

# Reference design for the equivalence check: $(call reference,TOP,OUT,LOG)
# The scan outputs are tied low in the RTL and carry the chains in the layout, so
# they are taken off both sides.
reference = $(SYNTHESIS_TOOL) ref --top $(1) --threads $(THREADS) \
  $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
  $(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) \
  --remove-port scan_out --findings $(2).findings -o $(2) $(SYNTH_FILES) > $(3) 2>&1

# Equivalence job: $(call equivalence_job,TOP,FOLDER) writes FOLDER/job.yaml.
# Inputs lie in FOLDER/in, since the checker refuses inputs in its working folder.
# scan_en is held low, so the stitched scan muxes pass functional data only.
define equivalence_job
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(EQUIVALENCE_CLOCKS),'$(clock)'))]" \
  "constants: {scan_en: 0}" \
  "control_rule: off" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIVALENCE_WALL_S)" \
  "report_json: report.json" \
  "log_file: check.log" > $(2)/job.yaml
endef

# Equivalence check: $(call equivalence,FOLDER,LOG); only exit 0 passes.
# The checker refuses paths through a symbolic link, so it runs in the real folder.
equivalence = cd $(realpath $(1)) && $(EQUIVALENCE_TOOL) --config job.yaml > $(2) 2>&1

# Versions, for tools/README.rst
tool_versions = $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) --version; $(EQUIVALENCE_TOOL) --version; poppy --version

empty :=
space := $(empty) $(empty)
comma := ,
