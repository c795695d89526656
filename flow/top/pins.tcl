source $::env(TOP_FLOW)/load.tcl

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# Partitions in the order of their names, u_partition0 first
set partitions [lmap entry [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "eap_partition"} continue
    list [$inst getName] $inst
}]] { lindex $entry 1 }]
proc partition_box {index} {
    set box [[lindex $::partitions $index] getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Bit-level port names of a group, in bus order
proc group_ports {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

set placed {}
proc place_port {name layer x y} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    dict set ::placed $name 1
}

# Spread a list of ports evenly over a window of one edge, on the given layers
# in turn and on each layer's own tracks.
set pitch(M4) 0.048
set pitch(M5) 0.048
set pitch(M6) 0.064
set pitch(M7) 0.064
proc spread {names edge low high layers} {
    set count [llength $names]
    set step [expr {($high - $low) / $count}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set position [expr {$low + ($index + 0.5) * $step}]
        set position [expr {round($position / $::pitch($layer)) * $::pitch($layer)}]
        switch $edge {
            north { place_port $name $layer $position $::die_height }
            west { place_port $name $layer 0 $position }
        }
        incr index
    }
}

# Context ports straight below the partition pin that each one feeds
foreach port [get_ports ctx*] {
    set name [get_name $port]
    set found 0
    foreach term [[[$block findBTerm $name] getNet] getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] getName] ne "eap_partition"} continue
        set shape [lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0]
        set layer [[$shape getTechLayer] getName]
        set x [microns [expr {[[$inst getBBox] xMin] + ([$shape xMin] + [$shape xMax]) / 2}]]
        place_port $name $layer $x 0
        set found 1
    }
    if {!$found} {
        error "context port $name reaches no partition pin"
    }
}

# Engine ports: lookup port i above partitions 2i and 2i+1, counter/meter
# port j above the boundary between partitions 4j+1 and 4j+2
for {set i 0} {$i < 4} {incr i} {
    set left [lindex [partition_box [expr {2 * $i}]] 0]
    set right [lindex [partition_box [expr {2 * $i + 1}]] 2]
    set middle [expr {($left + $right) / 2}]
    set half [expr {0.375 * ($right - $left)}]
    spread [group_ports lookup${i}_*] north [expr {$middle - $half}] [expr {$middle + $half}] {M5 M7}
}
for {set j 0} {$j < 2} {incr j} {
    set left [lindex [partition_box [expr {4 * $j + 1}]] 2]
    set right [lindex [partition_box [expr {4 * $j + 2}]] 0]
    set middle [expr {($left + $right) / 2}]
    spread [group_ports counter${j}_*] north [expr {$middle - 20}] [expr {$middle + 20}] {M5 M7}
}

# Core clock and reset at the middle of the north edge
set middle [expr {([lindex [partition_box 3] 2] + [lindex [partition_box 4] 0]) / 2}]
place_port clk M7 [expr {round(($middle - 1.0) / 0.064) * 0.064}] $die_height
place_port rst_n M7 [expr {round(($middle + 1.0) / 0.064) * 0.064}] $die_height

# Register, scan, BIST and mode pins on the west edge over the spine, from
# north to south
set west {}
foreach pattern {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*
                 test_mode mbist_* scan_en scan_clk* scan_in* scan_out*} {
    lappend west {*}[group_ports $pattern]
}
set spine_bottom [expr {[lindex [partition_box 0] 3] + 2.0}]
spread [lreverse $west] west $spine_bottom [expr {$die_height - 2.0}] {M4 M6}

# Every port must have a place
foreach port [get_ports *] {
    if {![dict exists $placed [get_name $port]]} {
        error "port [get_name $port] has no place in the pin plan"
    }
}
puts "pins: [dict size $placed] ports placed"

save_stage
