# Scripted ECO on the routed top: extraction, repair of what the real wires
# break at both corners, routing of the changed nets, extraction again. It
# runs twice: on the functional constraints, then with TOP_MODE=shift on the
# shift constraints, since the other stages hold the shift clocks low. While
# shifting, the register bridge's two domains share scan_clk0, so its
# crossings into the core domain and its reg_ack and reg_rdata outputs get
# hold checks that no other mode has; their functional bounds (one core cycle
# across the crossings, 5 ns at the register port) leave room for delay cells.
source $::env(TOP_FLOW)/load.tcl
source tools/layout.tcl
set rules $::env(PLATFORM)/rcx_patterns.rules
# Wires extracted before the mode's constraints are read, so that the
# register from which the port budgets count is chosen on them
extract_for_timing $rules
if {$mode eq "shift"} {
  # The mode's case analysis ties the partitions' test_mode, scan_en and
  # mbist_mode pins, which their timing views leave without arcs; the timer's
  # note that a view's gates might switch as one there is left unprinted.
  quiet_tied_view_pins
  read_routed_constraints constraints/bittern_eap.shift.sdc
} else {
  read_routed_constraints constraints/bittern_eap.func.sdc
}
# Signals from M2, as in the partition: M1 holds the cells' pins and rails, and
# wires on it left V0 narrower than M1 across two vias (V0.M1.AUX.3)
set_routing_layers -signal M2-M7
set_dont_use $::env(TOP_DONT_USE)

set report [file rootname $::env(TOP_OUTPUT_DB)]
report_corner_slack ${report}_before_repair.rpt ${mode}_before_repair

# The delay cells serve hold repair here too (see repair_top_hold).
set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
unset_dont_use $hold_cells
repair_on_extraction $rules $::env(TOP_SETUP_MARGIN) $::env(TOP_ROUTED_HOLD_MARGIN) \
  [list -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)]
set_dont_use $hold_cells

# Nets named by the router's markers in its check report
proc marked_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set names [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names $name 1
  }
  return [dict keys $names]
}

# Markers that routing left: the wires of the nets they name are destroyed
# and routed again, in up to two rounds (seen: five shorts and spacings in
# the pin fields of partitions 2 and 5, left after 64 iterations)
for {set round 1} {$round <= 2} {incr round} {
  set markers [router_markers ${report}_drc.rpt]
  if {!$markers} {
    break
  }
  set names [marked_nets ${report}_drc.rpt]
  puts "eco: round $round routes again the [llength $names] nets of $markers markers"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc ${report}_drc.rpt -droute_end_iter 64
}
set markers [router_markers ${report}_drc.rpt]
set wiring [wiring_faults]
check_placement -verbose
save_stage 1
extract_for_timing $rules
report_corner_slack ${report}_slack.rpt $mode
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
    > ${report}_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded > ${report}_hold_$corner.rpt
}
puts "eco: $markers router markers, $wiring wiring faults"
if {$markers || $wiring} {
  error "the routed top has $markers router markers and $wiring wiring faults"
}
