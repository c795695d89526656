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
# wires, and the core mux at mid-spine over 350 um; in func, clk reaches all
# five muxes from the north middle. On the routed top, at the slow corner, the
# group 0 mux's output came 245 ps before the core mux's (115 ps after it in
# func), so partitions 0 and 1 launched into the top's flops and ports
# 360 ps early, and the register bridge's registers were clocked 640 ps
# before scan_clk0's mean, which broke hold from the bridge into the core
# domain and at reg_rdata, and the clocks check's 500 ps at the ports. Delay
# cells on the scan_clk0 inputs of those two muxes alone (the clk and reg_clk
# paths are untouched) take up most of that; the ECO stage's shift round
# repairs the rest.
set balance_master [[ord::get_db] findMaster $::env(TOP_SHIFT_BALANCE_MASTER)]
if {$balance_master eq "NULL"} {
  error "shift balance: no master $::env(TOP_SHIFT_BALANCE_MASTER)"
}
set chain 0
foreach {mux_name balance_cells} $::env(TOP_SHIFT_BALANCE) {
  # the database keeps the brackets of generated names escaped
  set mux [$block findInst [string map {[ \\[ ] \\]} $mux_name]]
  if {$mux eq "NULL"} {
    error "shift balance: no instance $mux_name"
  }
  set mux_input [$mux findITerm B1]
  set chain_net [$mux_input getNet]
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
    set chain_net $next_net
  }
  puts "shift balance: $balance_cells [$balance_master getName] cells before the scan_clk0 input of $mux_name"
}
global_connect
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
