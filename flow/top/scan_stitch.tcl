# Scan stitching of the top's own flops by location, after a first global
# placement. Only flops on the top's clock join: the top's mux output,
# through the clock gates that synthesis added. The flops are cut into
# TOP_SCAN_CHAINS strips of equal count from west to east; each chain runs
# south along the west half of its strip and back north along the east half,
# from scan_in[first + c] to scan_out[first + c].
# Within a strip the flops behind one clock gate (or behind no gate) follow
# each other: the groups take their place on the strip's path by their mean
# position on it, and each group's flops keep the path's order. Each link of
# a chain then joins two flops of one gate wherever the strip allows, since
# the tree builder balances a gate's flops among themselves more closely than
# against other gates' flops, and a link between two gates asks hold repair
# for delay cells at the fast corner.
set db [ord::get_db]
set chains $::env(TOP_SCAN_CHAINS)
set chain_max $::env(TOP_SCAN_CHAIN_MAX)
set first_chain $::env(TOP_SCAN_FIRST)

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

# The top's clock net, and the nets behind its buffers and clock gates
set root NULL
foreach inst [$block getInsts] {
    if {[plain_name $inst] eq "u_test_control.u_core_clock_mux.u_mux"} {
        set root [output_net $inst]
    }
}
if {$root eq "NULL"} {
    error "the top's clock mux not found"
}
# Each net is walked with the clock gate that drives it (none at the root).
set waiting [list $root none]
set seen {}
set flops {}
set gate_of [dict create]
while {[llength $waiting]} {
    set waiting [lassign $waiting net gate]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            lappend flops [list [plain_name $inst] {*}[centre $inst]]
            dict set gate_of [plain_name $inst] $gate
        } elseif {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
            lappend waiting [output_net $inst] [plain_name $inst]
        } elseif {[regexp {^(BUF|HB)} $master] && [[$term getMTerm] getName] eq "A"} {
            lappend waiting [output_net $inst] $gate
        }
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set count [llength $flops]
puts "scan stitch: $count of $scan_flops scan flops on the top's clock"
if {$count != $scan_flops} {
    error "[expr {$scan_flops - $count}] scan flops are not on the top's clock"
}
if {$count > $chains * $chain_max} {
    error "$count scan flops do not fit $chains chains of $chain_max"
}
set flops [lsort -integer -index 1 $flops]

# A chain must not end on the first stage of a synchronizer.
proc first_stage {name} {
    string match *sync*stage1* $name
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# The scan outputs are tied low through buffers. Returns the buffer input
# that the tie cell drives, so that the chain's last flop can take its place.
proc tied_input {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            break
        }
        set input [$driver findITerm A]
        set net [$input getNet]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal] && [string match TIELO* [[[$term getInst] getMaster] getName]]} {
                return $input
            }
        }
    }
    error "[$bterm getName] is not tied low through buffers"
}

# scan_en after its port buffer
set scan_enable [[$block findBTerm scan_en] getNet]
foreach term [$scan_enable getITerms] {
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "A"} {
        set scan_enable [[$inst findITerm Y] getNet]
    }
}

set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set ties {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set strip [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set port [expr {$first_chain + $chain}]

    # South along the west half, north along the east half
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 [lrange $strip $half end]]
    set path [lmap flop [concat $west $east] { lindex $flop 0 }]
    # Each gate's group at its mean place on the path, its flops in path order
    set sum [dict create]
    set size [dict create]
    set place 0
    foreach name $path {
        set gate [dict get $gate_of $name]
        dict incr sum $gate $place
        dict incr size $gate
        incr place
    }
    set keyed {}
    set place 0
    foreach name $path {
        set gate [dict get $gate_of $name]
        lappend keyed [list $name [expr {double([dict get $sum $gate]) / [dict get $size $gate]}] $gate $place]
        incr place
    }
    set keyed [lsort -real -index 1 [lsort -index 2 [lsort -integer -index 3 $keyed]]]
    set order [lmap flop $keyed { lindex $flop 0 }]
    set crossings 0
    for {set i 1} {$i < [llength $keyed]} {incr i} {
        if {[lindex $keyed $i 2] ne [lindex $keyed [expr {$i - 1}] 2]} {
            incr crossings
        }
    }
    if {[first_stage [lindex $order end]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    # scan_in -> SI ... QN -> SI ... QN -> scan_out
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$port\]"]
        $scan_in connect $previous
    }
    if {[llength [$previous getITerms]]} {
        error "scan_in\[$port\] already drives logic"
    }
    set input_net [$previous getName]
    set enable [odb::dbNet_create $block "scan_enable_$port"]
    set x 0
    set y 0
    foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $enable
        set previous [net_of [$inst findITerm QN] "${name}_scan_q"]
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }

    # The port buffer is held against repair, so it is released for the change.
    set input [tied_input $scan_out]
    dict set ties [[$input getNet] getId] [$input getNet]
    set output_buffer [get_cells [[$input getInst] getName]]
    unset_dont_touch $output_buffer
    $input disconnect
    $input connect $previous
    set_dont_touch $output_buffer

    # Scan enable buffer at the chain's centre
    set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_$port"]
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $enable
    set length [llength $order]
    $buffer setLocation [expr {$x / $length}] [expr {$y / $length}]
    $buffer setPlacementStatus PLACED

    # Port buffer on the scan input, as on every other input
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $input_net \
        -buffer_name input_scan_in_$port -net_name scan_in_${port}_buffered
    set_dont_touch [get_cells input_scan_in_$port]

    puts $report "chain $port flops $length gate changes $crossings first [lindex $order 0] last [lindex $order end]"
}
close $report

# Tie cells that fed only the scan outputs
foreach net [dict values $ties] {
    set loads 0
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers [$term getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach inst $drivers {
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}
puts "scan stitch: $count flops in $chains chains"
