# Command line of the gate-level simulator for the netlist benches in
# tests/gatesim. It simulates in four states from X, without the cells' timing.

GATESIM_TOOL := poppy
GATESIM_THREADS ?= 3
GATESIM_TIMEOUT_S ?= 1800

# One compile and run: $(call gatesim,TOP,FILES AND PLUSARGS,LOG)
gatesim = timeout $(GATESIM_TIMEOUT_S) $(GATESIM_TOOL) sim --threads $(GATESIM_THREADS) \
  --build-threads $(GATESIM_THREADS) -nospecify --top $(1) $(2) > $(3) 2>&1
