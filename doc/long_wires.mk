# Long-wire tables of the specification, from the kit's wire values and slow-corner buffers

.PHONY: long-wires

LONG_WIRES_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
LONG_WIRES_LIB_DIR := $(LONG_WIRES_PLATFORM)/lib/NLDM
# The shift clock trunks keep the clock tree's slew target
LONG_WIRES_CLOCK_SLEW ?= $(or $(TOP_CTS_MAX_SLEW),45)

long-wires:
	python3 scripts/long_wires.py --platform $(LONG_WIRES_PLATFORM) \
	  --rvt $(LONG_WIRES_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	  --lvt $(LONG_WIRES_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	  --clock-slew $(LONG_WIRES_CLOCK_SLEW) --out build/long_wires --rst doc/long_wires.rst
