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

# Shift-mode balance of scan_clk0. While shifting, scan_clk0 reaches the
# group 0 mux at the west end and the register mux beside it over short
# wires, and the core mux at mid-spine over about 290 um, whereas in func clk
# reaches all five muxes from the north middle and the tree balances what
# lies below them. Delay cells on the scan_clk0 inputs of those two muxes
# alone (the clk and reg_clk paths are untouched) bring partitions 0 and 1
# and the register bridge to the top's flops while shifting. Their number
# comes from this tree, at the slow corner on estimated wires:
#   group 0: (scan_clk0 - clk at the core mux) - (scan_clk0 - clk at the
#            group 0 mux), since the tree makes clk's arrivals behind both
#            muxes equal;
#   register bridge: scan_clk0 at the core mux plus the top's flops' mean
#            latency behind it, less scan_clk0 at the register mux plus the
#            register flops' mean latency behind it.
# A fixed count, sized once on one layout, missed by 100 ps on the next; the
# ECO stage's shift round repairs what is left.
set ::clock_tree_built 1
read_constraints constraints/bittern_eap.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mux_output {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "shift balance: no instance $name"
  }
  return [get_pins [get_full_name [get_cells [$inst getName]]]/Y]
}
set core_mux u_test_control.u_core_clock_mux.u_mux
set balance_corner slow
set top_mean [expr {[tcl::mathop::+ {*}[dict values [dict get [::clock_arrival::sinks clk] $balance_corner]]] \
  / [dict size [dict get [::clock_arrival::sinks clk] $balance_corner]]}]
set register_sinks [dict get [::clock_arrival::sinks reg_clk] $balance_corner]
set register_mean [expr {[tcl::mathop::+ {*}[dict values $register_sinks]] / [dict size $register_sinks]}]
set clk_at [dict create]
foreach {name clock} [list $core_mux clk u_test_control.g_group\[0\].u_clock_mux.u_mux clk \
    u_test_control.u_reg_clock_mux.u_mux reg_clk] {
  dict set clk_at $name [clock_arrival [mux_output $name] $balance_corner $clock]
}
# scan_clk0 as a clock of its own for the measurement, then held low again
unset_case_analysis [get_ports scan_clk0]
create_clock -name shift_balance -period 10000 [get_ports scan_clk0]
set_propagated_clock [get_clocks shift_balance]
set shift_at [dict create]
foreach name [list $core_mux u_test_control.g_group\[0\].u_clock_mux.u_mux u_test_control.u_reg_clock_mux.u_mux] {
  dict set shift_at $name [clock_arrival [mux_output $name] $balance_corner shift_balance]
}
delete_clock [get_clocks shift_balance]
set_case_analysis 0 [get_ports scan_clk0]
set group_mux u_test_control.g_group\[0\].u_clock_mux.u_mux
set register_mux u_test_control.u_reg_clock_mux.u_mux
set wanted [dict create]
dict set wanted $group_mux [expr {([dict get $shift_at $core_mux] - [dict get $clk_at $core_mux]) \
  - ([dict get $shift_at $group_mux] - [dict get $clk_at $group_mux])}]
dict set wanted $register_mux [expr {([dict get $shift_at $core_mux] + $top_mean - [dict get $clk_at $core_mux]) \
  - ([dict get $shift_at $register_mux] + $register_mean - [dict get $clk_at $register_mux])}]
puts [format "shift balance: scan_clk0 at the core, group 0 and register muxes %.1f, %.1f, %.1f ps; clk or reg_clk %.1f, %.1f, %.1f ps; top flops' mean %.1f, register flops' mean %.1f ps" \
  [dict get $shift_at $core_mux] [dict get $shift_at $group_mux] [dict get $shift_at $register_mux] \
  [dict get $clk_at $core_mux] [dict get $clk_at $group_mux] [dict get $clk_at $register_mux] $top_mean $register_mean]

set balance_master [[ord::get_db] findMaster $::env(TOP_SHIFT_BALANCE_MASTER)]
if {$balance_master eq "NULL"} {
  error "shift balance: no master $::env(TOP_SHIFT_BALANCE_MASTER)"
}
set chain 0
dict for {mux_name delay} $wanted {
  set balance_cells [expr {max(0, int(round($delay / $::env(TOP_SHIFT_BALANCE_CELL_PS))))}]
  # the database keeps the brackets of generated names escaped
  set mux [$block findInst [string map {[ \\[ ] \\]} $mux_name]]
  set mux_input [$mux findITerm B1]
  set chain_net [$mux_input getNet]
  # the trunk's nets are held against repair (scan_trunk.tcl); the balance
  # cells join them here and are held with them
  set trunk_net $chain_net
  set added {}
  set held [$trunk_net isDoNotTouch]
  $trunk_net setDoNotTouch 0
  lassign [$mux getLocation] mux_x mux_y
  set prefix shift_balance_$chain
  incr chain
  for {set index 0} {$index < $balance_cells} {incr index} {
    set cell [odb::dbInst_create $block $balance_master ${prefix}_$index]
    set next_net [odb::dbNet_create $block ${prefix}_net_$index]
    $mux_input disconnect
    [$cell findITerm A] connect $chain_net
    [$cell findITerm Y] connect $next_net
    $mux_input connect $next_net
    $cell setLocation $mux_x $mux_y
    $cell setPlacementStatus PLACED
    lappend added $cell $next_net
    set chain_net $next_net
  }
  $trunk_net setDoNotTouch $held
  foreach object $added {
    $object setDoNotTouch $held
  }
  puts [format "shift balance: %d %s cells (%.0f ps wanted at %.0f ps a cell) before the scan_clk0 input of %s" \
    $balance_cells [$balance_master getName] $delay $::env(TOP_SHIFT_BALANCE_CELL_PS) $mux_name]
}
global_connect
detailed_placement

# Port budgets count from the tree's mean register arrival from here on. The
# wires are estimated first, so that the register nearest the mean, from
# which every port budget counts, is chosen on the built tree's wires rather
# than on its cells alone.
set ::clock_tree_built 1
estimate_parasitics -placement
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
