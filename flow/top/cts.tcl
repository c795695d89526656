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
set_routing_layers -signal M1-M7
set_dont_use $::env(TOP_DONT_USE)
estimate_parasitics -placement

build_clock_tree $::env(TOP_CTS_MAX_SKEW) $::env(TOP_CTS_MAX_SLEW)
detailed_placement

# Port budgets count from the tree's mean register arrival from here on
set ::clock_tree_built 1
read_constraints constraints/bittern_eap.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [file rootname $::env(TOP_OUTPUT_DB)]

# Clock arrival (ps) at a pin at one corner, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -digits 3 -scene $corner $pin]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Insertion at the partitions' clock pins and at the top's own flops, by
# corner, in functional mode: the mode pins held low, so that no data arrival
# through a clock mux's select mixes with the tree's
proc tree_report {file stage} {
  set channel [open $file w]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set sinks [::clock_arrival::sinks clk]
  foreach corner {slow fast} {
    set partition_arrivals {}
    for {set partition 0} {$partition < 8} {incr partition} {
      set arrival [clock_arrival [get_pins u_partition$partition/clk] $corner]
      lappend partition_arrivals $arrival
      puts $channel [format "%s %s partition %d clk pin %.1f ps" $stage $corner $partition $arrival]
    }
    set flops [dict values [dict get $sinks $corner]]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    puts $channel [format "%s %s top flops on clk %d: insertion min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
      $stage $corner [llength $flops] [tcl::mathfunc::min {*}$flops] $mean [tcl::mathfunc::max {*}$flops] \
      [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]]
    puts $channel [format "%s %s partition clk pins min %.1f max %.1f ps" $stage $corner \
      [tcl::mathfunc::min {*}$partition_arrivals] [tcl::mathfunc::max {*}$partition_arrivals]]
    foreach side {max min} {
      puts $channel [format "%s %s %s wns %.1f tns %.1f" $stage $corner $side \
        [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
    }
  }
  close $channel
  unset_case_analysis [get_ports {test_mode scan_en}]
  set channel [open $file]
  puts [read $channel]
  close $channel
}

tree_report ${report}_tree.rpt tree
report_clock_skew -setup -include_internal_latency -digits 1 > ${report}_skew.rpt
report_clock_skew -hold -include_internal_latency -digits 1 >> ${report}_skew.rpt

# Repair after the tree: limits, setup, then hold with the kit's delay cells
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_buffer_removal
estimate_parasitics -placement
repair_top_hold $::env(TOP_HOLD_MARGIN)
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
