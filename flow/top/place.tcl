source $::env(TOP_FLOW)/load.tcl

set_wire_rc -clock -layer M5
set_dont_use $::env(TOP_DONT_USE)
# Signals from M2, as in the partition: M1 holds the cells' pins and rails, and
# wires on it left V0 narrower than M1 across two vias (V0.M1.AUX.3)
set_routing_layers -signal M2-M7

# Port buffers outside the strip were held through the global placement; the
# repair may now size them and buffer their wires, but removes no buffer.
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [$inst getPlacementStatus] ne "FIRM"} {
        unset_dont_touch [get_cells [$inst getName]]
    }
}

# Slew, capacitance and fanout; the fanout limit also builds the scan enable
# trees of the chains and the clock gates
estimate_parasitics -placement
set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]
repair_design
detailed_placement

# Setup at the slow corner; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_buffer_removal
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report [file rootname $::env(TOP_OUTPUT_DB)]
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > ${report}_setup.rpt
report_checks -path_delay min -group_path_count 5 > ${report}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${report}_electrical.rpt

report_cells ${report}_cells.rpt

save_stage 1
