# Global route of the top after the clock tree, repair on its wires at both
# corners, and the judgement before detailed routing
source $::env(TOP_FLOW)/load.tcl
source tools/layout.tcl
set ::clock_tree_built 1
read_constraints constraints/bittern_eap.func.sdc
set_propagated_clock [all_clocks]

set_wire_rc -clock -layer M5
# Signals from M2, as in the partition: M1 holds the cells' pins and rails, and
# wires on it left V0 narrower than M1 across two vias (V0.M1.AUX.3)
set_routing_layers -signal M2-M7
set_dont_use $::env(TOP_DONT_USE)

set report [file rootname $::env(TOP_OUTPUT_DB)]

# Clock trunks on M5 to M7: the nets from the clk port through the
# root buffers to the five muxes, and from each group mux to its two
# partitions. The tree was balanced with clock wires estimated on M5; routed
# freely, these long nets went lower and the partitions' registers arrived
# 35 to 80 ps after the top's flops.
set trunk_nets [dict create]
proc trunk_back {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    dict set ::trunk_nets [$net getName] $net
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {[string match *clock_mux.u_mux [string map {\\ {}} [$inst getName]]]} {
      set iterm [$inst findITerm A1]
    } else {
      set iterm NULL
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          set iterm $term
        }
      }
      if {$iterm eq "NULL"} return
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eap_partition"} {
    trunk_back [$inst findITerm clk]
  }
}
set trunk_names [lsort [dict keys $trunk_nets]]
puts "clock trunk nets on M5 to M7: [llength $trunk_names]"
keep_nets_on_layers M5-M7 [get_nets $trunk_names]

file delete ${report}_congestion.rpt
set overflow [routed_overflow [list global_route -allow_congestion -congestion_report_file ${report}_congestion.rpt -verbose]]
puts "global route: overflow $overflow"
set ::global_routed 1
estimate_parasitics -global_routing
report_corner_slack ${report}_before_repair.rpt groute_before_repair
tree_report ${report}_tree.rpt groute

# Repair with the routes' parasitics, rerouting what it changes. The tree was
# balanced on estimated wires; the long wires from the root to the group muxes
# come out slower once routed, so the tree is evened out again first.
global_route -start_incremental
even_clock_trees $::env(TOP_CTS_MAX_SKEW)
estimate_parasitics -global_routing
# The constraints again, on the routed and evened tree: the register nearest
# the registers' mean arrival, from which every port budget counts, was chosen
# when the stage began, on the tree's placement estimate; routing and evening
# move the mean by tens of picoseconds at the slow corner, and repair would
# then size the port paths against a register that sign-off does not take.
read_routed_constraints constraints/bittern_eap.func.sdc
if {[info exists ::core]} {
  puts "global route: port budgets count from [get_full_name [lindex $::core 3]]"
}
estimate_parasitics -global_routing
report_corner_slack ${report}_tree_evened.rpt groute_tree_evened
tree_report ${report}_tree_evened_arrivals.rpt groute_tree_evened
repair_design
repair_timing -setup -skip_pin_swap -skip_buffer_removal
repair_top_hold $::env(TOP_HOLD_MARGIN)
repair_after_hold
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
