# Writes a stand-in abstract and top netlist for floorplan work before the
# partition's own abstract exists. The ports follow the architecture's
# partition port table. Usage: tclsh partition_standin.tcl OUTPUT_FOLDER

set folder [lindex $argv 0]
file mkdir $folder

set width 70.0
set height 140.0

# port name, width, direction, edge
set ports {
    ctx_in_valid 1 INPUT south
    ctx_in_data 384 INPUT south
    ctx_delayed_valid 1 INPUT south
    ctx_delayed_data 384 INPUT south
    ctx_out_valid 1 OUTPUT south
    ctx_out_data 384 OUTPUT south
    ctx_out_status 4 OUTPUT south
    lookup_req_valid 1 OUTPUT north
    lookup_req_port 2 OUTPUT north
    lookup_req_tag 10 OUTPUT north
    lookup_req_key 128 OUTPUT north
    counter_req_valid 1 OUTPUT north
    counter_req_port 1 OUTPUT north
    counter_req_tag 10 OUTPUT north
    counter_req_index 32 OUTPUT north
    lookup_rsp_valid 1 INPUT north
    lookup_rsp_tag 10 INPUT north
    lookup_rsp_data 128 INPUT north
    counter_rsp_valid 1 INPUT north
    counter_rsp_tag 10 INPUT north
    counter_rsp_data 64 INPUT north
    cfg_req 1 INPUT north
    cfg_write 1 INPUT north
    cfg_addr 10 INPUT north
    cfg_wdata 32 INPUT north
    cfg_ack 1 OUTPUT north
    cfg_rdata 32 OUTPUT north
    clk 1 INPUT north
    rst_n 1 INPUT north
    test_mode 1 INPUT north
    scan_en 1 INPUT north
    scan_in 20 INPUT north
    scan_out 20 OUTPUT north
    mbist_mode 1 INPUT north
    mbist_start 1 INPUT north
    mbist_done 1 OUTPUT north
    mbist_fail 1 OUTPUT north
}

proc bits {name count} {
    if {$count == 1} { return [list $name] }
    set names {}
    for {set bit 0} {$bit < $count} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# Pins alternate between M3 and M5, each on its own track of the
# platform's track pattern
set pitch(M3) 0.036
set pitch(M5) 0.048
set offset(M3) 0.009
set offset(M5) 0.012
set pinwidth(M3) 0.018
set pinwidth(M5) 0.024
set depth 0.2

set lef [open $folder/eap_partition.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO eap_partition\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN eap_partition 0 0 ;\n  SIZE $width BY $height ;"

foreach edge {south north} {
    set names {}
    foreach {name count direction side} $ports {
        if {$side ne $edge} continue
        foreach bit [bits $name $count] { lappend names $bit $direction }
    }
    set count [expr {[llength $names] / 2}]
    set step [expr {($width - 2.0) / $count}]
    set index 0
    foreach {name direction} $names {
        set layer [expr {$index % 2 ? "M5" : "M3"}]
        set x [expr {1.0 + $index * $step}]
        set x [expr {$offset($layer) + round(($x - $offset($layer)) / $pitch($layer)) * $pitch($layer)}]
        set half [expr {$pinwidth($layer) / 2}]
        set y0 [expr {$edge eq "south" ? 0.0 : $height - $depth}]
        set y1 [expr {$y0 + $depth}]
        puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer ;"
        puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]
        puts $lef "    END\n  END $name"
        incr index
    }
}

# Supply pins as M6 straps across the width
foreach net {VDD VSS} use {POWER GROUND} start {2.88 5.76} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    for {set y $start} {$y + 0.3 < $height} {set y [expr {$y + 5.76}]} {
        puts $lef [format "        RECT 0.000 %.3f %.3f %.3f ;" [expr {$y - 0.144}] $width [expr {$y + 0.144}]]
    }
    puts $lef "    END\n  END $net"
}

puts $lef "  OBS"
foreach layer {M1 M2 M4} {
    puts $lef "    LAYER $layer ;\n      RECT 0 0 $width $height ;"
}
foreach layer {M3 M5} {
    puts $lef [format "    LAYER %s ;\n      RECT 0 0.5 %.3f %.3f ;" $layer $width [expr {$height - 0.5}]]
}
puts $lef "  END\nEND eap_partition\n\nEND LIBRARY"
close $lef

# Top netlist: context ports straight to the partitions
set top_ports {
    clk 1 input
    rst_n 1 input
    reg_clk 1 input
    reg_rst_n 1 input
    scan_clk0 1 input
    scan_clk1 1 input
    scan_clk2 1 input
    scan_clk3 1 input
    reg_req 1 input
    reg_write 1 input
    reg_addr 16 input
    reg_wdata 32 input
    reg_ack 1 output
    reg_rdata 32 output
    test_mode 1 input
    scan_en 1 input
    scan_in 144 input
    scan_out 144 output
    mbist_mode 1 input
    mbist_start 1 input
    mbist_done 1 output
    mbist_fail 1 output
}
for {set i 0} {$i < 4} {incr i} {
    lappend top_ports lookup${i}_req_valid 1 output lookup${i}_req_tag 13 output lookup${i}_req_key 128 output \
        lookup${i}_req_credit 1 input lookup${i}_rsp_valid 1 input lookup${i}_rsp_tag 13 input \
        lookup${i}_rsp_data 128 input lookup${i}_rsp_credit 1 output
}
for {set j 0} {$j < 2} {incr j} {
    lappend top_ports counter${j}_req_valid 1 output counter${j}_req_tag 13 output counter${j}_req_index 32 output \
        counter${j}_req_credit 1 input counter${j}_rsp_valid 1 input counter${j}_rsp_tag 13 input \
        counter${j}_rsp_data 64 input counter${j}_rsp_credit 1 output
}
for {set p 0} {$p < 8} {incr p} {
    foreach {name count direction side} $ports {
        if {$side ne "south"} continue
        lappend top_ports ctx${p}_[string range $name 4 end] $count [string tolower $direction]
    }
}

set v [open $folder/bittern_eap.v w]
puts $v "module bittern_eap ("
set lines {}
foreach {name count direction} $top_ports {
    set range [expr {$count > 1 ? "\[[expr {$count - 1}]:0\] " : ""}]
    lappend lines "  $direction $range$name"
}
puts $v "[join $lines ,\n]\n);"
for {set p 0} {$p < 8} {incr p} {
    set connections {}
    foreach {name count direction side} $ports {
        if {$side eq "south"} {
            lappend connections "    .${name}(ctx${p}_[string range $name 4 end])"
        }
    }
    lappend connections "    .clk(clk)" "    .rst_n(rst_n)"
    puts $v "  eap_partition u_partition$p (\n[join $connections ,\n]\n  );"
}
puts $v "endmodule"
close $v
