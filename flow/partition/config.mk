# Layout settings of eap_partition, by stage

# Kit: ASAP7 at the slow corner, RVT first (flops and clock buffers), LVT beside it
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS := RVT LVT
SLOW_LIBS := $(foreach vt,$(VT_TAGS),$(foreach kind,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_2*.lib.gz))) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
# The macro has a typical view only; it serves every corner.
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib
export LIB_FILES := $(SLOW_LIBS) $(MACRO_LIBS)
# Views of one corner (SS, TT or FF), for the partition's timing views
corner_libs = $(foreach vt,$(VT_TAGS),$(foreach kind,AO OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib $(MACRO_LIBS)
# Slow and fast corners, for the stages from the clock tree on
export SLOW_LIB_FILES := $(call corner_libs,SS)
export FAST_LIB_FILES := $(call corner_libs,FF)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export ADDITIONAL_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export PLACE_SITE := asap7sc7p5t
# Scan flops come only from the scan swap, clock gates only from the RTL.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*

# Synthesis
SYNTH_EFFORT := medium

# Floorplan
# Utilization counts cells without fill and taps, plus macros, over the core.
export CORE_UTILIZATION := 52
# The outline at RTL freeze (die width and height in um; the specification's
# goal of at most 7,250 um2): later syntheses no longer move it
export DIE_OUTLINE := 60.75 119.34
# Cell area added for the clock tree and repair, in percent of the scan netlist
export REPAIR_MARGIN := 10
# Utilization at placement, before the clock tree and hold repair take the margin
export PLACE_UTILIZATION_BAND := 44 52
# Cell that placement puts on each port, counted into the outline
export PORT_BUFFER_CELL := BUFx2_ASAP7_75t_R
# Core height over width
export CORE_ASPECT := 2
export CORE_MARGIN := 1.08
export MACRO_COUNT := 3
export MACRO_HALO := 2.16
export MACRO_GAP := 1.08
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE := 25
export MIN_ROUTING_LAYER := M1
export MAX_ROUTING_LAYER := M6

# Pins
# Context pins alternate between M3 and M5 along the south edge; the rest go north.
export PIN_LAYERS := M3 M5

# Power grid
# A clock leaf buffer draws about 37 uA through the M1 and M2 rails to its
# nearest M5 strap: the straps stand at most 4.8 um apart, and the first and
# last sit at the rows' ends.
export PDN_M5_PITCH := 4.8
# The supply pins: half the former 10.8 um pitch at the same offset, so every
# earlier M6 strap stays where it was
export PDN_M6_PITCH := 5.4
export PDN_M6_OFFSET := 2.7
export PDN_MACRO_STRAP_PITCH := 2.7

# Scan
export SCAN_SEGMENTS := 20
export SCAN_SEGMENT_MAX := 250

# Global placement: 0.62 and 0.60 left five and one gcell edges over the
# adjusted capacity in the middle of the block, once the context inputs had
# their budget of 615 ps (now 665)
export PLACE_DENSITY := 0.58
# Band along the south pin edge (um, twenty rows) and its highest cell density (%)
export PIN_EDGE_BAND := 5.4
export PIN_EDGE_DENSITY := 50

# Placement and repair
export SETUP_SLACK_MARGIN := 0
export HOLD_SLACK_MARGIN := 10
export MAX_FANOUT := 32

# Clock tree
# Skew and slew are aimed at the slow corner; the clock wires are estimated on M5.
export CTS_MAX_SKEW := 20
export CTS_MAX_SLEW := 45
export CTS_ARGS :=
# Every input port has a least delay of 0 from the mean clock arrival, so each
# needs its own hold delay inside the partition.
export HOLD_BUFFER_PERCENT := 40
# Delay cells for hold repair alone (the platform bars every *xp* cell)
export HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Hold margin on extracted wires: the top's flat timing reads hold inside a
# block a few ps worse than the block alone.
export ROUTED_HOLD_SLACK_MARGIN := 6

# Routing
# M1 holds the cells' pins and rails; M7 and above stay free for the top.
export ROUTE_SIGNAL_LAYERS := M2-M6
export ROUTE_CLOCK_LAYERS := M4-M6
export ROUTE_ADJUSTMENT_LOW := 0.3
export ROUTE_ADJUSTMENT_HIGH := 0.2
# Slack misses at global route that detailed routing and the ECO may still close, in ps
export ROUTE_SETUP_ALLOWANCE := 20
export ROUTE_HOLD_ALLOWANCE := 5

# Fill and GDS; fill of each threshold voltage sits beside its own cells
export FILL_CELLS := $(foreach vt,R L,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
# The kit ships no layout of the register file.
export GDS_ALLOW_EMPTY := fakeregfile_128x64
