# Clock tree of the top: clk from the middle of the north edge to the four
# group muxes, which each drive two partitions, and to the top's own mux at
# mid-spine, which drives the top's flops; reg_clk on its own mux. The tree
# builder balances the top's flops against the partitions' insertion delay,
# which their timing views give. Then the port budgets count from the tree,
# and setup (slow corner) and hold (fast corner) are repaired.
source $::env(TOP_FLOW)/load.tcl
source tools/layout.tcl

# Clock wires are estimated on M5
set_wire_rc -clock -layer M5
# Signals from M2, as in the partition: M1 holds the cells' pins and rails, and
# wires on it left V0 narrower than M1 across two vias (V0.M1.AUX.3)
set_routing_layers -signal M2-M7
set_dont_use $::env(TOP_DONT_USE)
estimate_parasitics -placement

# No non-default rule on the tree's nets: the rule's wider spacing on the
# short net from one clock gate to its first buffer overfilled a gcell of one
# free track, the only overflow left after global route.
build_clock_tree $::env(TOP_CTS_MAX_SKEW) $::env(TOP_CTS_MAX_SLEW) -apply_ndr none
detailed_placement

# Port budgets count from the tree's mean register arrival from here on
set ::clock_tree_built 1
read_constraints constraints/bittern_eap.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [file rootname $::env(TOP_OUTPUT_DB)]

tree_report ${report}_tree.rpt tree
report_clock_skew -setup -include_internal_latency -digits 1 > ${report}_skew.rpt
report_clock_skew -hold -include_internal_latency -digits 1 >> ${report}_skew.rpt

# Repair after the tree: limits, setup, then hold with the kit's delay cells
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_buffer_removal
estimate_parasitics -placement
repair_top_hold $::env(TOP_HOLD_MARGIN)
# Hold cells may end up driving long wires (a weak delay cell before a
# partition pin read 728 ps of slew): limits again, then setup once more
repair_after_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

tree_report ${report}_repaired.rpt repaired
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
    > ${report}_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded > ${report}_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${report}_electrical.rpt
report_cells ${report}_cells.rpt

save_stage 1
