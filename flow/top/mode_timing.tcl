# Timing of one mode at one corner on a stage's database, with the
# parasitics that the stage allows; nothing is changed or saved.
source $::env(TOP_FLOW)/load.tcl

set_wire_rc -clock -layer M5
# Signals from M2, as in the partition: M1 holds the cells' pins and rails, and
# wires on it left V0 narrower than M1 across two vias (V0.M1.AUX.3)
set_routing_layers -signal M2-M7
if {$::env(TOP_MODE_ROUTED)} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set report $::env(TOP_MODE_REPORT)
set channel [open $report.txt w]
foreach side {max min} {
    puts $channel [format "%s wns %.1f tns %.1f violators %d" $side [worst_slack -$side] [total_negative_slack -$side] \
        [llength [find_timing_paths -path_delay $side -group_path_count 100000 -slack_max 0]]]
}
close $channel
puts [read [open $report.txt]]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > ${report}_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout} -digits 1 > ${report}_hold.rpt
