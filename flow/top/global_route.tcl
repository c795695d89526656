source $::env(TOP_FLOW)/load.tcl

set_wire_rc -clock -layer M5
set_routing_layers -signal M1-M7

# Overflow and its places, for the first look at the spine's track budget
set report [file rootname $::env(TOP_OUTPUT_DB)]
file delete ${report}_congestion.rpt
global_route -allow_congestion -congestion_report_file ${report}_congestion.rpt -verbose

# Setup repair with the routes' parasitics, rerouting what it changes
estimate_parasitics -global_routing
set_dont_use $::env(TOP_DONT_USE)
global_route -start_incremental
repair_timing -setup -skip_pin_swap -skip_buffer_removal
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose
report_wire_length -net * -global_route -summary > ${report}_wire_length.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > ${report}_setup.rpt
report_checks -path_delay min -group_path_count 5 > ${report}_hold.rpt

report_cells ${report}_cells.rpt

save_stage 1
