# Facts for the port ECO (port_eco.py), from one mode at one corner in a
# session of its own, as sign-off times it: only that corner's Liberty
# (TOP_LIBS), the wires extracted, then the mode's constraints read behind the
# built tree, so that the register from which the port budgets count is the
# one that this corner alone picks. For every endpoint whose worst path of
# TOP_FACT_SIDE (max or min) has less than TOP_FACT_WINDOW_PS of slack, it
# writes the path's slack and each cell on it with its delay:
#   path ENDPOINT SLACK STARTPOINT
#   cell ENDPOINT INSTANCE MASTER DELAY
# Nothing is changed or saved.
#
# Two ways in. In the layout tool: the stage's database, extracted here, and
# with TOP_FACT_SPEF set the extracted wires are written out. In OpenROAD's
# timer, which sign-off uses (TOP_FACT_DEF set): the stage's DEF and the SPEF
# of OpenROAD's extractor (TOP_FACT_SPEF_IN, extract_spef.tcl), with the LEFs
# of TOP_LEFS; the layout tool's extraction and timer read a shift-mode hold
# path of the register bridge 10.6 ps better than sign-off did.
if {[info exists ::env(TOP_FACT_DEF)] && $::env(TOP_FACT_DEF) ne ""} {
  foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
  }
  foreach lef $::env(TOP_LEFS) {
    read_lef $lef
  }
  read_def $::env(TOP_FACT_DEF)
  read_spef $::env(TOP_FACT_SPEF_IN)
  set mode $::env(TOP_MODE)
  set ::clock_tree_built 1
  read_sdc constraints/bittern_eap.$mode.sdc
  set_propagated_clock [all_clocks]
} else {
  source $::env(TOP_FLOW)/load.tcl
  source tools/layout.tcl
  quiet_tied_view_pins
  extract_for_timing $::env(PLATFORM)/rcx_patterns.rules
  if {$mode eq "flow"} {
    error "port facts need TOP_MODE set to one of the sign-off modes"
  }
  read_routed_constraints constraints/bittern_eap.$mode.sdc
  if {[info exists ::env(TOP_FACT_SPEF)] && $::env(TOP_FACT_SPEF) ne ""} {
    write_spef $::env(TOP_FACT_SPEF)
  }
}

set side $::env(TOP_FACT_SIDE)
set window $::env(TOP_FACT_WINDOW_PS)
set out [open $::env(TOP_FACT_FILE) w]
puts $out "session $mode $::env(TOP_CORNER_NAME) $side $window"
set count 0
foreach path [find_timing_paths -path_delay $side -slack_max $window -group_path_count 1000000 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts $out [format "path\t%s\t%.2f\t%s" $end [get_property $path slack] $start]
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [get_property $point arrival]
    set slash [string last / $name]
    set inst [expr {$slash > 0 ? [string range $name 0 [expr {$slash - 1}]] : ""}]
    if {$previous ne "" && $inst ne "" && [lindex $previous 0] eq $inst
        && [get_property $pin direction] eq "output"} {
      if {![info exists master($inst)]} {
        set master($inst) [get_property [get_cells [string map {[ \\[ ] \\]} $inst]] ref_name]
      }
      puts $out [format "cell\t%s\t%s\t%s\t%.2f" $end $inst $master($inst) \
        [expr {$arrival - [lindex $previous 1]}]]
    }
    set previous [list $inst $arrival]
  }
  incr count
}
puts $out "end $count"
close $out
puts "port facts: $mode $::env(TOP_CORNER_NAME) $side, $count endpoints under $window ps"
