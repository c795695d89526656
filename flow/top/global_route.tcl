# Global route of the top after the clock tree, repair on its wires at both
# corners, and the judgement before detailed routing
source $::env(TOP_FLOW)/load.tcl
source tools/layout.tcl
set ::clock_tree_built 1
read_constraints constraints/bittern_eap.func.sdc
set_propagated_clock [all_clocks]

set_wire_rc -clock -layer M5
set_routing_layers -signal M1-M7
set_dont_use $::env(TOP_DONT_USE)

set report [file rootname $::env(TOP_OUTPUT_DB)]
file delete ${report}_congestion.rpt
set overflow [routed_overflow [list global_route -allow_congestion -congestion_report_file ${report}_congestion.rpt -verbose]]
puts "global route: overflow $overflow"
estimate_parasitics -global_routing
report_corner_slack ${report}_before_repair.rpt groute_before_repair

# Repair with the routes' parasitics, rerouting what it changes. The tree was
# balanced on estimated wires; the long wires from the root to the group muxes
# come out slower once routed, so the tree is evened out again first.
global_route -start_incremental
repair_clock_tree -max_skew $::env(TOP_CTS_MAX_SKEW)
estimate_parasitics -global_routing
report_corner_slack ${report}_tree_evened.rpt groute_tree_evened
repair_design
repair_timing -setup -skip_pin_swap -skip_buffer_removal
repair_top_hold $::env(TOP_HOLD_MARGIN)
detailed_placement
# The routes that repair touched get as many rounds against overflow as the
# first route had; by default an incremental update stops after three.
set overflow [routed_overflow [list global_route -end_incremental -congestion_iterations 50 -allow_congestion -congestion_report_file ${report}_congestion.rpt -verbose]]
check_placement -verbose
report_wire_length -net * -global_route -summary > ${report}_wire_length.rpt

estimate_parasitics -global_routing
report_corner_slack ${report}_slack.rpt groute
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
    > ${report}_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded > ${report}_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${report}_electrical.rpt
report_cells ${report}_cells.rpt
save_stage 1

# Judgement before the long detailed route: no overflow, and setup and hold
# within the allowance at both corners
set misses {}
if {$overflow} {
  lappend misses "overflow $overflow"
}
foreach corner {slow fast} {
  if {[worst_slack -max -corner $corner] < -$::env(TOP_ROUTE_SETUP_ALLOWANCE)} {
    lappend misses "setup at $corner"
  }
  if {[worst_slack -min -corner $corner] < -$::env(TOP_ROUTE_HOLD_ALLOWANCE)} {
    lappend misses "hold at $corner"
  }
}
if {[llength $misses]} {
  puts "global route judgement: not ready for detailed routing: [join $misses {; }]"
  if {!$::env(TOP_ROUTE_ANYWAY)} {
    # kept under another name for a look, and not taken as the stage's result
    file rename -force $::env(TOP_OUTPUT_DB) ${report}_rejected.odb
    file rename -force ${report}.def ${report}_rejected.def
    error "not ready for detailed routing: [join $misses {; }] (see [file tail $report]_*.rpt)"
  }
} else {
  puts "global route judgement: no overflow, timing within the allowance"
}
