# Static IR drop of one level in scan shift: power from the shift simulation's
# activity at the typical corner, fixed powers for the macros, then the drop on
# each rail from its feed points. The judge reads the printed report.

set_thread_count $::env(SHIFT_IR_THREADS)
source tools/layout.tcl

foreach lib $::env(SHIFT_IR_LIBS) {
    read_liberty $lib
}
read_db $::env(SHIFT_IR_DB)
read_sdc $::env(SHIFT_IR_SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(SHIFT_IR_OUT)
puts "shift ir: level $::env(SHIFT_IR_LEVEL), database $::env(SHIFT_IR_DB)"

# Wire values: the platform's, and the layers that it leaves without
# resistance taken from the top's layout flow, so both use the same figures
source $::env(PLATFORM)/setRC.tcl
foreach layer $::env(SHIFT_IR_EXTRA_LAYERS) {
    set channel [open $::env(SHIFT_IR_LAYER_VALUES)]
    set found 0
    foreach line [split [read $channel] "\n"] {
        if {[regexp "^\\s*(set_layer_rc -layer $layer \[^;\]+)$" $line all command]} {
            eval $command
            puts "shift ir: $command"
            set found 1
        }
    }
    close $channel
    if {!$found} {
        error "no set_layer_rc for $layer in $::env(SHIFT_IR_LAYER_VALUES)"
    }
}

# Grid broken on purpose for the self-test: of each rail's straps on the
# named layer outside the macros, only every Nth is kept
if {$::env(SHIFT_IR_BREAK) ne ""} {
    lassign [split $::env(SHIFT_IR_BREAK) :] layer_name keep
    set layer [$tech findLayer $layer_name]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    foreach net {VDD VSS} {
        set straps {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                set over_macro 0
                foreach macro $macros {
                    if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin]
                        && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
                        set over_macro 1
                    }
                }
                if {!$over_macro} {
                    lappend straps [list [$box xMin] [$box yMin] $box]
                }
            }
        }
        set index 0
        set removed 0
        foreach strap [lsort -integer -index 0 [lsort -integer -index 1 $straps]] {
            if {$index % $keep != 0} {
                odb::dbSBox_destroy [lindex $strap 2]
                incr removed
            }
            incr index
        }
        puts "shift ir: broken on purpose: $removed of [llength $straps] $net straps on $layer_name outside the macros removed"
    }
}

# Parasitics: extracted where the signal nets are routed, else estimated
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_for_timing $::env(PLATFORM)/rcx_patterns.rules
    puts "shift ir: parasitics extracted from the routed wires"
} else {
    estimate_parasitics -placement
    puts "shift ir: parasitics estimated from the placement (no routed wires)"
}

# Activity of the shift run
read_vcd -nets -scope $::env(SHIFT_IR_SCOPE) $::env(SHIFT_IR_VCD)
report_activity_annotation

# Toggles a shift cycle on the register outputs: about 0.5 with random fill
set outputs 0
set density 0.0
foreach inst [get_cells -filter "is_sequential == 1"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set density [expr {$density + [lindex [get_property $pin activity] 0]}]
        incr outputs
    }
}
puts [format "shift ir: register outputs %d, toggles a shift cycle %.4f" $outputs \
    [expr {$outputs ? $density / $outputs * $::env(SHIFT_IR_PERIOD_NS) * 1e-9 : 0}]]

report_power

# Macros at their given shift power, in place of their Liberty power; the
# grid takes each one's current over its supply pins
set channel [open $::env(SHIFT_IR_MACRO_POWER)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#.*)?$} $line]} continue
    lassign $line master watts
    foreach inst [get_cells -filter "ref_name == $master"] {
        set_pdnsim_inst_power -inst [get_full_name $inst] -power $watts
        puts "shift ir: macro power [get_full_name $inst] $master $watts W"
    }
}
close $channel

# Feed points: the level's supply pins on their top layer (ideal supplies, as
# the parent feeds them), or the bump sites of a sources list
foreach net {VDD VSS} volts [list $::env(SHIFT_IR_SUPPLY) 0] {
    set file $out/$net.src
    set channel [open $file w]
    set points 0
    if {$::env(SHIFT_IR_SOURCES) eq ""} {
        set shapes 0
        foreach bterm [[$block findNet $net] getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    incr shapes
                    set x0 [expr {double([$box xMin]) / $dbu}]
                    set x1 [expr {double([$box xMax]) / $dbu}]
                    set y0 [expr {double([$box yMin]) / $dbu}]
                    set y1 [expr {double([$box yMax]) / $dbu}]
                    # a point every micron along the shape's long side
                    if {$x1 - $x0 >= $y1 - $y0} {
                        for {set x [expr {$x0 + 0.5}]} {$x < $x1} {set x [expr {$x + 1.0}]} {
                            puts $channel [format "%.3f, %.3f, 1.0, %s" $x [expr {($y0 + $y1) / 2}] $volts]
                            incr points
                        }
                    } else {
                        for {set y [expr {$y0 + 0.5}]} {$y < $y1} {set y [expr {$y + 1.0}]} {
                            puts $channel [format "%.3f, %.3f, 1.0, %s" [expr {($x0 + $x1) / 2}] $y $volts]
                            incr points
                        }
                    }
                }
            }
        }
        puts "shift ir: $net fed over its $shapes pin shapes, $points points"
    } else {
        set text [read [set list [open $::env(SHIFT_IR_SOURCES)]]]
        close $list
        set body [lindex [regexp -inline "sources\\.$net = \\\[(.*?)\n\\\]" $text] 1]
        foreach {all layer x y} [regexp -all -inline {\["(M\d+)", ([0-9.]+), ([0-9.]+)\]} $body] {
            # a 2 um square on the strap under the bump, the points' spacing
            puts $channel "$x, $y, 2.0, $volts"
            incr points
        }
        puts "shift ir: $net fed at $points bump points of $::env(SHIFT_IR_SOURCES)"
    }
    close $channel
    if {$points == 0} {
        error "no feed points for $net"
    }

    file delete $out/$net.errors
    analyze_power_grid -net $net -vsrc $file -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors
}
puts "shift ir: done"
