# Static IR estimate of the top's grid before sign-off: the bumps' feed points
# from the sources list, each partition at TOP_PARTITION_MW, the top's cells at
# their default activity.
source $::env(TOP_FLOW)/load.tcl

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eap_partition"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(TOP_PARTITION_MW) / 1000.0}]
    }
}

# Feed points in the source list format: x, y, size and volts
# The slow corner's supply, the one whose Liberty is loaded
set supply 0.63
set report [file rootname $::env(TOP_INPUT_DB)]_ir
set sources [open $::env(TOP_SOURCES)]
set text [read $sources]
close $sources
foreach net {VDD VSS} volts [list $supply 0] {
    set body [lindex [regexp -inline "sources\\.$net = \\\[(.*?)\n\\\]" $text] 1]
    set file [open ${report}_$net.src w]
    foreach {all x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body] {
        puts $file "$x, $y, 2, $volts"
    }
    close $file
    analyze_power_grid -net $net -vsrc ${report}_$net.src -voltage_file ${report}_$net.csv
}
report_power
