source $::env(TOP_FLOW)/load.tcl

# A buffer on every switching port; the context ports' buffers go into the
# strip below the partitions, the others are placed with the logic. Inputs
# get a BUFx4, the driver that the partition's budgets assume at its pins.
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx2_ASAP7_75t_R

# buffer_ports leaves its buffers at the pins, not on rows; the global
# placement places them with the logic.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus NONE
    }
}

proc port_buffer {bterm} {
    foreach term [[$bterm getNet] getITerms] {
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}

# Inputs that feed only a partition pin are left out by buffer_ports, so
# they get theirs here. Clock ports are left to the tree.
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    if {[$bterm getName] in {clk reg_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3}} continue
    if {[port_buffer $bterm] ne ""} continue
    if {[$bterm getIoType] ne "INPUT"} continue
    set name [$bterm getName]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
        -buffer_name input_[regsub -all {[][]} $name _] -net_name ${name}_buffered
    incr added
}
puts "strip: $added input buffers added"

# Port buffers stay as they are: the timing-driven global placement would
# otherwise take some out, and the ports' budgets assume them.
set held 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set inst [port_buffer $bterm]
    if {$inst ne ""} {
        set_dont_touch [get_cells [$inst getName]]
        incr held
    }
}
puts "strip: $held port buffers held"

# Strip rows: the full-width rows below the lowest partition
set partition_bottom [$block getDieArea]
set partition_bottom [$partition_bottom yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eap_partition"} {
        set partition_bottom [expr {min($partition_bottom, [[$inst getBBox] yMin])}]
    }
}
set strip {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $partition_bottom && [$box dx] == [[$block getCoreArea] dx]} {
        lappend strip [list [$box yMin] [$row getOrient]]
    }
}
set strip [lsort -integer -index 0 $strip]
set strip_rows [llength $strip]

# Buffers in pin order, dealt out over the strip rows so that each sits
# within a few sites of its pin. Each row is filled from west to east around
# its taps; the logic is not placed yet, so the legalizer is not used here.
set buffers {}
foreach bterm [$block getBTerms] {
    if {![string match ctx* [$bterm getName]]} continue
    set box [$bterm getBBox]
    set inst [port_buffer $bterm]
    if {$inst eq ""} {
        error "port [$bterm getName] has no buffer"
    }
    lappend buffers [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
}
set buffers [lsort -integer -index 0 $buffers]
set site_width [[[[lindex $buffers 0 1] getMaster] getSite] getWidth]

# Taps already in the strip rows, as {x_min x_max} by row bottom
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    if {[$box yMax] > $partition_bottom} continue
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
}

set index 0
set row_end {}
foreach entry $buffers {
    lassign $entry x inst
    lassign [lindex $strip [expr {$index % $strip_rows}]] y orient
    set width [[$inst getMaster] getWidth]
    set x [expr {(($x - $width / 2) / $site_width) * $site_width}]
    if {[dict exists $row_end $y]} {
        set x [expr {max($x, [dict get $row_end $y])}]
    }
    set x [expr {max($x, 0)}]
    if {[dict exists $taps $y]} {
        foreach tap [lsort -integer -index 0 [dict get $taps $y]] {
            lassign $tap tap_min tap_max
            if {$x < $tap_max && $x + $width > $tap_min} {
                set x [expr {(($tap_max + $site_width - 1) / $site_width) * $site_width}]
            }
        }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    dict set row_end $y [expr {$x + $width}]
    incr index
}

# Worst distance from a buffer to its pin
set worst 0
foreach entry $buffers {
    lassign $entry x inst
    set worst [expr {max($worst, abs([[$inst getBBox] xCenter] - $x))}]
}
puts [format "strip: %d context buffers in %d rows, farthest %.2f um from its pin" \
    [llength $buffers] $strip_rows [microns $worst]]

save_stage
