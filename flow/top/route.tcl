# Detailed route of the top, then the router's own check
source $::env(TOP_FLOW)/load.tcl
source tools/layout.tcl
set ::clock_tree_built 1
read_constraints constraints/bittern_eap.func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M1-M7

set report [file rootname $::env(TOP_OUTPUT_DB)]
detailed_route -output_drc ${report}_drc.rpt -droute_end_iter 64
set markers [mend_route]
set wiring [wiring_faults]
puts "detailed route: $markers markers, $wiring wiring faults"
save_stage 1
