# Design and libraries for a top-level stage

set_thread_count $::env(TOP_THREADS)

# One corner (TOP_LIBS), or from the clock tree on the slow and the fast
# corner together (TOP_CORNERS=1): setup binds at the slow one, hold at the fast
if {[info exists ::env(TOP_CORNERS)] && $::env(TOP_CORNERS)} {
    define_corners slow fast
    foreach lib $::env(TOP_SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(TOP_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    # The fast view of the simple RVT cells splits some XNOR and XOR arcs by
    # condition, and the timer warns of each arc that it lacks.
    suppress_message STA 1122
} else {
    foreach lib $::env(TOP_LIBS) {
        read_liberty $lib
    }
}

if {$::env(TOP_INPUT_DB) eq ""} {
    foreach lef $::env(TOP_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(TOP_NETLIST)
    link_design bittern_eap
} else {
    read_db $::env(TOP_INPUT_DB)
}
# No repair buffers against crosstalk (tools/layout.tcl)
source tools/layout.tcl
leave_crosstalk_alone

# Constraints: the flow's variant of the functional file, or one mode's file
# for a report, in which a warning stops the stage
source flow/common/checks.tcl
set mode [expr {[info exists ::env(TOP_MODE)] ? $::env(TOP_MODE) : "flow"}]
if {$mode eq "flow"} {
    set sdc_mode flow
    read_constraints constraints/bittern_eap.func.sdc
} else {
    read_constraints constraints/bittern_eap.$mode.sdc
}

# Wire values: the platform's, and M8 and M9, which the platform leaves
# without resistance, from the extraction rules. No signal routes there.
source $::env(PLATFORM)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# A mode's constraints read on extracted wires, behind the built tree, so that
# the register from which the port budgets count is chosen as sign-off
# chooses it: on the real wires, at the session's corners. As read_constraints,
# any warning stops the stage; the timer's notes on the wires are let through.
proc read_routed_constraints {file} {
    set ::clock_tree_built 1
    set text [printed_by [list read_sdc $file]]
    set warnings [lsearch -all -inline -not -regexp [split $text "\n"] {^(\[INFO |$)}]
    if {[llength $warnings]} {
        puts [join $warnings "\n"]
        error "the constraints in $file warn (a name that matches nothing, or a command that does nothing)"
    }
    set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc units {value} {
    expr {round($value * $::dbu)}
}

# Supply connections of every cell, as the power grid stage defines them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Database for the next stage, DEF for pictures and sign-off, after the
# checks that every stage must pass. Endpoints are checked once the scan
# chains are stitched.
proc save_stage {{stitched 0}} {
    global_connect
    check_macros
    check_supplies
    if {$stitched} {
        check_constraints
    }
    write_db $::env(TOP_OUTPUT_DB)
    write_def [file rootname $::env(TOP_OUTPUT_DB)].def
}

# Cells by kind, for the run records
proc report_cells {file} {
    set counts [dict create partitions 0 logic 0 flops 0 scan_flops 0 latches 0 clock_gates 0 \
        port_buffers 0 strip_buffers 0 scan_enable_buffers 0 synthesis_buffers 0 repair_buffers 0 ties 0 taps 0]
    set strip_top 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set bottom [[$inst getBBox] yMin]
            set strip_top [expr {$strip_top == 0 ? $bottom : min($strip_top, $bottom)}]
        }
    }
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set kind logic
        if {[$master isBlock]} {
            set kind partitions
        } elseif {[string match TAPCELL* $name]} {
            set kind taps
        } elseif {[string match TIE* $name]} {
            set kind ties
        } elseif {[string match SDF* $name]} {
            set kind scan_flops
        } elseif {[regexp {^(DFF|ASYNC_DFF)} $name]} {
            set kind flops
        } elseif {[regexp {^(DLL|DHL)} $name]} {
            set kind latches
        } elseif {[string match ICG* $name]} {
            set kind clock_gates
        } elseif {[regexp {^(BUF|HB)} $name]} {
            set inst_name [$inst getName]
            if {[regexp {^(input|output)} $inst_name]} {
                set kind [expr {[[$inst getBBox] yMax] <= $strip_top ? "strip_buffers" : "port_buffers"}]
            } elseif {[string match scan_enable* $inst_name]} {
                set kind scan_enable_buffers
            } elseif {[regexp {^_\d+_$} $inst_name]} {
                set kind synthesis_buffers
            } else {
                set kind repair_buffers
            }
        }
        dict incr counts $kind
    }
    set channel [open $file w]
    dict for {kind count} $counts {
        puts $channel "cells $kind $count"
    }
    close $channel
    puts [read [open $file]]
}

# Hold repair with the kit's delay cells let back in. TOP_DONT_USE bars them
# with every *xp* cell; hold repair alone may use them, where they take about
# half the area of buffers for the same delay.
proc repair_top_hold {margin} {
    set cells [get_lib_cells $::env(HOLD_CELLS)]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    set_dont_use $cells
}

# After hold repair: slew, capacitance and fanout again, since a delay cell
# may have been put before a long wire, then setup on what that changed
proc repair_after_hold {} {
    estimate_parasitics_again
    repair_design
    estimate_parasitics_again
    repair_timing -setup -skip_pin_swap -skip_buffer_removal
}

# Parasitics by the stage's own means: global routes once they exist
proc estimate_parasitics_again {} {
    if {[info exists ::global_routed] && $::global_routed} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# Slack at each corner, into a report and the log
proc report_corner_slack {file stage} {
    set channel [open $file w]
    foreach corner {slow fast} {
        foreach {side word} {max setup min hold} {
            puts $channel [format "%s %s %s wns %.1f tns %.1f" $stage $corner $word \
                [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
        }
    }
    close $channel
    set channel [open $file]
    puts [read $channel]
    close $channel
}

# Clock arrival (ps) at a pin at one corner, midway between early and late,
# of the named clock's rising edge (clk by default)
proc clock_arrival {pin corner {clock clk}} {
  with_output_to_variable text [list report_arrival -digits 3 -scene $corner $pin]
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Insertion at the partitions' clock pins and at the top's own flops, by
# corner, in functional mode: the mode pins held low, so that no data arrival
# through a clock mux's select mixes with the tree's
proc tree_report {file stage} {
  set channel [open $file w]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set sinks [::clock_arrival::sinks clk]
  foreach corner {slow fast} {
    set partition_arrivals {}
    for {set partition 0} {$partition < 8} {incr partition} {
      set arrival [clock_arrival [get_pins u_partition$partition/clk] $corner]
      lappend partition_arrivals $arrival
      puts $channel [format "%s %s partition %d clk pin %.1f ps" $stage $corner $partition $arrival]
    }
    set flops [dict values [dict get $sinks $corner]]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    puts $channel [format "%s %s top flops on clk %d: insertion min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
      $stage $corner [llength $flops] [tcl::mathfunc::min {*}$flops] $mean [tcl::mathfunc::max {*}$flops] \
      [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]]
    puts $channel [format "%s %s partition clk pins min %.1f max %.1f ps" $stage $corner \
      [tcl::mathfunc::min {*}$partition_arrivals] [tcl::mathfunc::max {*}$partition_arrivals]]
    foreach side {max min} {
      puts $channel [format "%s %s %s wns %.1f tns %.1f" $stage $corner $side \
        [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
    }
  }
  close $channel
  unset_case_analysis [get_ports {test_mode scan_en}]
  set channel [open $file]
  puts [read $channel]
  close $channel
}
