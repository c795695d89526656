# Clock tree of the top: clk from the middle of the north edge through the
# four group muxes, the top's flops behind group 0's mux balanced against the
# partitions' insertion delay; reg_clk on its own mux. Slow corner.
source $::env(TOP_FLOW)/load.tcl
source tools/layout.tcl

set_wire_rc -clock -layer M5
set_routing_layers -signal M1-M7
set_dont_use $::env(TOP_DONT_USE)
estimate_parasitics -placement

build_clock_tree $::env(TOP_CTS_MAX_SKEW) $::env(TOP_CTS_MAX_SLEW)
detailed_placement

# Port budgets count from the tree's mean register arrival from here on
set ::clock_tree_built 1
read_constraints constraints/bittern_eap.func.sdc
set_propagated_clock [all_clocks]

set report [file rootname $::env(TOP_OUTPUT_DB)]
global_route -allow_congestion
estimate_parasitics -global_routing

# Clock arrival (ps) at a pin, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Insertion at the partitions' registers: the pin's arrival plus the
# abstract's own tree; at the top's flops: the arrival at their clock pins
proc tree_report {file stage} {
  set channel [open $file w]
  set partition_arrivals {}
  for {set partition 0} {$partition < 8} {incr partition} {
    set pin [get_pins u_partition$partition/clk]
    set arrival [clock_arrival $pin]
    lappend partition_arrivals $arrival
    puts $channel [format "%s partition %d clk pin %.1f ps" $stage $partition $arrival]
  }
  set sinks [::clock_arrival::sinks clk]
  set corner [lindex [dict keys $sinks] 0]
  set flops {}
  set pins [dict get $sinks $corner]
  dict for {pin time} $pins {
    lappend flops $time
  }
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  puts $channel [format "%s top flops on clk %d: insertion min %.1f mean %.1f max %.1f ps, spread %.1f ps" $stage \
    [llength $flops] [tcl::mathfunc::min {*}$flops] $mean [tcl::mathfunc::max {*}$flops] \
    [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]]
  puts $channel [format "%s partition clk pins min %.1f max %.1f ps" $stage \
    [tcl::mathfunc::min {*}$partition_arrivals] [tcl::mathfunc::max {*}$partition_arrivals]]
  foreach side {max min} {
    puts $channel [format "%s %s wns %.1f tns %.1f" $stage $side [worst_slack -$side] [total_negative_slack -$side]]
  }
  close $channel
  puts [read [open $file]]
}

tree_report ${report}_tree.rpt tree
report_clock_skew -setup -digits 1 > ${report}_skew.rpt
report_clock_skew -hold -digits 1 >> ${report}_skew.rpt

# Repair after the tree, rerouting what it changes: setup, then hold
global_route -start_incremental
repair_timing -setup -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose
estimate_parasitics -global_routing

tree_report ${report}_repaired.rpt repaired
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > ${report}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > ${report}_hold.rpt
report_cells ${report}_cells.rpt

save_stage 1
