source flow/common/load.tcl
source tools/layout.tcl

# Open a stage's database with the slow and the fast corner, for the stages
# from the clock tree on. Setup binds at the slow corner and hold at the fast
# one; both are repaired in the same session.
proc load_corners {source} {
  read_db $source
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  # The fast corner's view of the simple RVT cells is of a later release and
  # splits some XNOR and XOR arcs by condition; the timer then warns of each
  # arc of the netlist's cells that it lacks, once timing starts.
  suppress_message STA 1122
  read_flow_constraints

  # Wire estimates; clock wires go on M5
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
}

# The flow's variant of the functional constraints. Once the tree stands,
# the port budgets count from the registers' mean clock arrival, which the
# constraints find themselves when clock_tree_built is set.
proc read_flow_constraints {} {
  set ::sdc_mode flow
  read_constraints $::env(SDC_FILE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Cells by kind, utilization and threshold voltage shares
# Utilization counts cells without fill and taps, plus macros, over the core.
proc cell_census {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create logic 0 flops 0 scan_flops 0 clock_gates 0 clock_buffers 0 hold_buffers 0 \
    buffers 0 inverters 0 port_buffers 0 taps 0 fill 0 macros 0]
  set areas [dict create]
  set vt [dict create R 0 L 0 SL 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set inst_name [$inst getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set kind macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* $name]} {
      set kind taps
    } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
      set kind fill
    } else {
      set cell_area [expr {$cell_area + $area}]
      if {[regexp {_ASAP7_75t_(SL|R|L)$} $name -> tag]} {
        dict incr vt $tag
      }
      if {[regexp {^(input|output)\d+$} $inst_name]} {
        set kind port_buffers
      } elseif {[string match clkbuf* $inst_name] || [string match clkinv* $inst_name]} {
        set kind clock_buffers
      } elseif {[string match hold* $inst_name]} {
        set kind hold_buffers
      } else {
        switch -glob $name {
          SDF* { set kind scan_flops }
          DFF* { set kind flops }
          ICG* { set kind clock_gates }
          BUF* - HB* { set kind buffers }
          INVx* { set kind inverters }
          default { set kind logic }
        }
      }
    }
    dict incr counts $kind
    dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells [tcl::mathop::+ {*}[dict values $vt]]
  dict create counts $counts areas $areas cell_area $cell_area macro_area $macro_area core_area $core_area \
    utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    slvt_pct [expr {100.0 * [dict get $vt SL] / $cells}] lvt_pct [expr {100.0 * [dict get $vt L] / $cells}] \
    hold_pct [expr {100.0 * [dict get $counts hold_buffers] / $cells}] cells $cells
}

# Register clock arrival at one corner: {pin ps}, midway between early and
# late, as the constraints' own measure finds it (macros and clock gates left out)
proc register_arrivals {corner} {
  set found {}
  foreach clock [all_clocks] {
    set sinks [::clock_arrival::sinks [get_full_name $clock]]
    if {[dict exists $sinks $corner]} {
      dict for {pin time} [dict get $sinks $corner] {
        dict set found [get_full_name $pin] $time
      }
    }
  }
  return $found
}

# Registers that ports reach or that reach ports; mode pins, the clock and the
# reset left out
proc port_registers {} {
  set skip {clk rst_n test_mode scan_en mbist_mode}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $skip} {
      lappend inputs $port
    }
  }
  set names {}
  foreach cell [fanout_end_cells $inputs] {
    dict set names [get_full_name $cell] 1
  }
  foreach cell [fanin_start_cells [all_outputs]] {
    dict set names [get_full_name $cell] 1
  }
  return $names
}

# Slack and failing ends at each corner, cells by kind, utilization, and the tree
proc report_corners {stage} {
  set file $::env(REPORTS_DIR)/$stage.rpt
  set out [open $file w]
  puts $out "stage $stage"
  foreach corner {slow fast} {
    foreach {side word} {max setup min hold} {
      set ends 0
      foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        incr ends
      }
      puts $out [format "%s %s wns %.1f tns %.1f failing %d" $corner $word \
        [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner] $ends]
    }
  }
  set census [cell_census]
  puts $out [format "cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
    [dict get $census cell_area] [dict get $census macro_area] [dict get $census core_area] [dict get $census utilization]]
  dict for {kind count} [dict get $census counts] {
    set area [expr {[dict exists $census areas $kind] ? [dict get $census areas $kind] : 0.0}]
    puts $out [format "cells %s %d (%.1f um2)" $kind $count $area]
  }
  puts $out [format "threshold voltage: SLVT %.1f%%, LVT %.1f%% of %d cells; hold buffers %.1f%%" \
    [dict get $census slvt_pct] [dict get $census lvt_pct] [dict get $census cells] [dict get $census hold_pct]]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set ports [port_registers]
    foreach corner {slow fast} {
      set arrivals [register_arrivals $corner]
      set times [dict values $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set worst 0.0
      set worst_pin ""
      set port_count 0
      dict for {pin time} $arrivals {
        if {[dict exists $ports [regsub {/[^/]+$} $pin {}]]} {
          incr port_count
          if {abs($time - $mean) > $worst} {
            set worst [expr {abs($time - $mean)}]
            set worst_pin $pin
          }
        }
      }
      puts $out [format "%s clock arrival at %d registers: %.1f to %.1f ps, mean %.1f; %d registers on port paths within %.1f ps of the mean (%s)" \
        $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $port_count $worst $worst_pin]
    }
  }
  close $out
  set channel [open $file]
  puts [read $channel]
  close $channel
}

# Worst paths and limits
proc report_paths {stage} {
  set folder $::env(REPORTS_DIR)
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $folder/${stage}_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $folder/${stage}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/${stage}_electrical.rpt
  report_clock_skew > $folder/${stage}_skew.rpt
  report_clock_skew -hold >> $folder/${stage}_skew.rpt
}

# Every endpoint timed, every register clocked, no loop, once the tree stands.
# An input port that drives nothing is listed as an unconstrained endpoint
# once its delay has a reference pin; such ports are named and let pass.
proc check_constraints_built {} {
  set text [printed_by {check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks -no_output_delay}]
  set faults {}
  set idle {}
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} {
      set listing 1
      continue
    }
    set name [string trim $line]
    if {$listing && [string match "  *" $line] && $name ne ""} {
      set port [get_ports -quiet $name]
      if {[llength $port] == 1 && [get_property $port direction] eq "input" \
          && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
        lappend idle $name
        continue
      }
    } else {
      set listing 0
    }
    if {$name ne ""} {
      lappend faults $line
    }
  }
  if {[llength $faults]} {
    puts $text
    error "the constraints leave gaps"
  }
  puts "check constraints: every endpoint constrained; [llength $idle] input ports drive nothing: $idle"
}

# Hold repair with the delay cells let back in. The platform bars them with
# all *xp* cells to ease congestion; hold repair alone may use them, where
# they take about half the area of buffers for the same delay.
proc repair_hold {margin args} {
  set cells [get_lib_cells $::env(HOLD_CELLS)]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) {*}$args
  set_dont_use $cells
}
