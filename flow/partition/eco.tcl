# Scripted ECO on the routed partition: extraction, repair of what the real
# wires break, routing of the changed nets, extraction again
source flow/common/corners.tcl
set ::clock_tree_built 1
load_corners $::env(RESULTS_DIR)/7_route.odb
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_for_timing $rules
report_corners 8_eco_before_repair

# The delay cells serve hold repair here too (see repair_hold).
set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
unset_dont_use $hold_cells
repair_on_extraction $rules $::env(SETUP_SLACK_MARGIN) $::env(ROUTED_HOLD_SLACK_MARGIN) \
  [list -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)]
set_dont_use $hold_cells

set markers [router_markers $::env(REPORTS_DIR)/8_eco_drc.rpt]
set wiring [wiring_faults]
check_placement -verbose
check_macros
check_supplies
save_stage 8_eco
extract_for_timing $rules
report_corners 8_eco
report_paths 8_eco
puts "eco: $markers router markers, $wiring wiring faults"
if {$markers || $wiring} {
  error "the routed partition has $markers router markers and $wiring wiring faults"
}
