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
source $::env(TOP_FLOW)/load.tcl
source tools/layout.tcl
quiet_tied_view_pins
extract_for_timing $::env(PLATFORM)/rcx_patterns.rules
if {$mode eq "flow"} {
  error "port facts need TOP_MODE set to one of the sign-off modes"
}
read_routed_constraints constraints/bittern_eap.$mode.sdc
# the extracted wires, for the slew session in the sign-off's timer
if {[info exists ::env(TOP_FACT_SPEF)] && $::env(TOP_FACT_SPEF) ne ""} {
  write_spef $::env(TOP_FACT_SPEF)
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
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      lassign $previous in_pin in_arrival
      set inst [get_property $pin instance]
      if {$inst ne "" && [get_property $in_pin instance] ne ""
          && [get_full_name [get_property $in_pin instance]] eq [get_full_name $inst]} {
        puts $out [format "cell\t%s\t%s\t%s\t%.2f" $end [get_full_name $inst] \
          [get_property $inst ref_name] [expr {$arrival - $in_arrival}]]
      }
    }
    set previous [list $pin $arrival]
  }
  incr count
}
puts $out "end $count"
close $out
puts "port facts: $mode $::env(TOP_CORNER_NAME) $side, $count endpoints under $window ps"
