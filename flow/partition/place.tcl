# Placement: port buffers, design and setup repair at the slow corner, legal placement
source flow/common/load.tcl
load_design $::env(RESULTS_DIR)/4_gpl.odb

# Each switching port meets a buffer of its own.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

# Slew, capacitance and fanout; the fanout limit also builds the scan enable tree
estimate_parasitics -placement
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design
detailed_placement

# Setup at the slow corner. Hold waits for the clock tree, where it is repaired
# with propagated clocks; here it is only reported.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage 5_place 1
write_verilog $::env(RESULTS_DIR)/5_place.v
report_stage 5_place
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/5_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_place_electrical.rpt

# Congestion at global route (not kept)
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.2
global_route -congestion_report_file $::env(REPORTS_DIR)/5_place_congestion.rpt -allow_congestion
