# Detailed route of the top, then the router's own check
source $::env(TOP_FLOW)/load.tcl
source tools/layout.tcl
set ::clock_tree_built 1
read_constraints constraints/bittern_eap.func.sdc
set_propagated_clock [all_clocks]
# Signals from M2, as in the partition: M1 holds the cells' pins and rails, and
# wires on it left V0 narrower than M1 across two vias (V0.M1.AUX.3)
set_routing_layers -signal M2-M7

set report [file rootname $::env(TOP_OUTPUT_DB)]
# The router's seed (TOP_ROUTE_SEED; 0 is its default)
detailed_route -output_drc ${report}_drc.rpt -droute_end_iter 64 -or_seed $::env(TOP_ROUTE_SEED)
set markers [mend_route]
set wiring [wiring_faults]
puts "detailed route: $markers markers, $wiring wiring faults"
save_stage 1
