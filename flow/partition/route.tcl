# Global route, repair on its wires, the judgement, then detailed route
source flow/common/corners.tcl
set ::clock_tree_built 1
load_corners $::env(RESULTS_DIR)/6_cts.odb

# Signals from M2 (M1 holds the cells' pins and rails), clock trunks high, as
# the clock estimate assumes; M7 and above stay free for the top.
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M3 $::env(ROUTE_ADJUSTMENT_LOW)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT_HIGH)

set congestion $::env(REPORTS_DIR)/7_route_congestion.rpt
file delete $congestion
set overflow [routed_overflow [list global_route -congestion_report_file $congestion -allow_congestion -verbose]]
puts "global route: overflow $overflow"
estimate_parasitics -global_routing
report_corners 7_groute_before_repair

# Repair on global routes; the changed nets are routed again at the end
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
# The routes that repair touched get as many rounds against overflow as the
# first route had; by default an incremental update stops after three.
set overflow [routed_overflow [list global_route -end_incremental -congestion_iterations 50 -congestion_report_file $congestion -verbose]]
check_placement -verbose
estimate_parasitics -global_routing
save_stage 7_groute
report_corners 7_groute
report_paths 7_groute

# Judgement at global route: no overflow, and setup and hold within the
# allowance at both corners, before the long detailed route
set misses {}
if {$overflow} {
  lappend misses "overflow $overflow"
}
foreach corner {slow fast} {
  if {[worst_slack -max -corner $corner] < -$::env(ROUTE_SETUP_ALLOWANCE)} {
    lappend misses "setup at $corner"
  }
  if {[worst_slack -min -corner $corner] < -$::env(ROUTE_HOLD_ALLOWANCE)} {
    lappend misses "hold at $corner"
  }
}
if {[llength $misses]} {
  error "not routed in detail: [join $misses {; }] (setup and hold against the allowance; see 7_groute*.rpt)"
}
puts "global route: no overflow, timing within the allowance"

detailed_route -output_drc $::env(REPORTS_DIR)/7_route_drc.rpt -droute_end_iter 64
set markers [mend_route]
set wiring [wiring_faults]
save_stage 7_route
puts "detailed route: $markers markers, $wiring wiring faults"
