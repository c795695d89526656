# Facts for the margin ECO (margin_eco.py), from one mode at one corner in a
# session of its own in OpenROAD's timer, as sign-off times it: the stage's
# DEF (TOP_FACT_DEF) with TOP_LEFS, the SPEF of OpenROAD's extractor
# (TOP_FACT_SPEF_IN, extract_spef.tcl), only that corner's Liberty (TOP_LIBS)
# and the mode's constraints behind the built tree. Nothing is saved.
#
# Without TOP_SWAP_ENDPOINTS it lists every endpoint whose worst path of
# TOP_FACT_SIDE (max or min) has less than TOP_FACT_WINDOW_PS of slack:
#   path ENDPOINT SLACK
# With TOP_SWAP_ENDPOINTS (a file, one endpoint pin a line) it walks back from
# each endpoint along the delay cells and buffers (TOP_SWAP_MASTERS) that drive
# only the pin after them and touch no port, and times the endpoint's worst
# path of that side with each such cell swapped in turn for each other master
# of the list, the wires kept as extracted (SLACK is "none" where the mode
# times no path of that side to the endpoint):
#   base ENDPOINT SLACK
#   swap ENDPOINT INSTANCE MASTER NEW_MASTER SLACK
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

set side $::env(TOP_FACT_SIDE)
set out [open $::env(TOP_FACT_FILE) w]
puts $out "session $mode $::env(TOP_CORNER_NAME) $side"

if {![info exists ::env(TOP_SWAP_ENDPOINTS)] || $::env(TOP_SWAP_ENDPOINTS) eq ""} {
  set count 0
  foreach path [find_timing_paths -path_delay $side -slack_max $::env(TOP_FACT_WINDOW_PS) \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    puts $out [format "path\t%s\t%.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr count
  }
  puts $out "end $count"
  close $out
  puts "swap facts: $count endpoints under $::env(TOP_FACT_WINDOW_PS) ps ($mode $::env(TOP_CORNER_NAME) $side)"
  exit 0
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc endpoint_slack {pin side} {
  set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
  if {$path eq ""} {
    return none
  }
  return [format %.3f [get_property $path slack]]
}
# The single driver of a pin's net, or "" where a port or no cell drives it
proc driver_pin {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_ports -quiet -of_objects $net]]} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return $drivers
}
proc load_count {pin} {
  set net [get_nets -of_objects $pin]
  if {[llength [get_ports -quiet -of_objects $net]]} {
    return -1
  }
  return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}

set masters $::env(TOP_SWAP_MASTERS)
foreach master $masters {
  if {[get_lib_cells -quiet $master] eq ""} {
    error "swap facts: no Liberty cell $master"
  }
}
set channel [open $::env(TOP_SWAP_ENDPOINTS)]
set endpoints [split [string trim [read $channel]] "\n"]
close $channel
set swaps 0
foreach name $endpoints {
  set end [get_pins -quiet [escaped $name]]
  if {[llength $end] != 1} {
    error "swap facts: no single pin $name"
  }
  puts $out "base\t$name\t[endpoint_slack $end $side]"
  set pin $end
  while 1 {
    set driver [driver_pin $pin]
    if {$driver eq "" || [load_count $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[lsearch -exact $masters $master] < 0} {
      break
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1 || [driver_pin $input] eq ""} {
      break
    }
    foreach other $masters {
      if {$other eq $master} {
        continue
      }
      replace_cell $cell $other
      puts $out "swap\t$name\t[get_full_name $cell]\t$master\t$other\t[endpoint_slack $end $side]"
      replace_cell $cell $master
      incr swaps
    }
    set pin $input
  }
}
puts $out "end $swaps"
close $out
puts "swap facts: $swaps swaps timed on [llength $endpoints] endpoints ($mode $::env(TOP_CORNER_NAME) $side)"
