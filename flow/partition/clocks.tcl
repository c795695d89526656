# Clock report of the routed partition at one corner, in a session with only
# that corner's Liberty: slew at the register clock pins, arrival, skew, the
# registers on port paths against the mean arrival, and the clock gates.
source flow/common/corners.tcl
read_db $::env(CLOCKS_SOURCE)
foreach lib $::env(CLOCKS_LIBS) {
  read_liberty $lib
}
suppress_message STA 1122
set ::clock_tree_built 1
set ::sdc_mode flow
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_for_timing $rules

set corner $::env(CLOCKS_CORNER)
set scene [lindex [sta::scenes] 0]
set scene_name [$scene name]
set out [open $::env(REPORTS_DIR)/clocks_$corner.rpt w]
puts $out "clocks at $corner, extracted wires"

# Slew at register clock pins
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts $out [format "register clock pin slew: at most %.1f ps (%s)" $worst $worst_pin]

# Arrival at the registers and at the registers of port paths
set arrivals [register_arrivals $scene_name]
set times [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set ports [port_registers]
set port_worst 0.0
set port_pin ""
set port_count 0
dict for {pin time} $arrivals {
  if {[dict exists $ports [regsub {/[^/]+$} $pin {}]]} {
    incr port_count
    if {abs($time - $mean) > $port_worst} {
      set port_worst [expr {abs($time - $mean)}]
      set port_pin $pin
    }
  }
}
puts $out [format "clock arrival at %d registers: %.1f to %.1f ps, mean %.1f" \
  [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
puts $out [format "%d registers on port paths, at most %.1f ps from the mean (%s)" $port_count $port_worst $port_pin]

# The tree ends at the clock gates; each gate clocks one port of a register
# file, through a buffer of its own.
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set name [get_full_name $gate]
  puts $out [format "clock gate %s: %.1f ps at CLK" $name [get_property [get_pins $name/CLK] arrival_max_rise]]
}
foreach macro [get_cells -filter "ref_name == fakeregfile_128x64"] {
  foreach port {rclk wclk} {
    set pin [get_pins [get_full_name $macro]/$port]
    puts $out [format "register file clock %s: %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
close $out
report_clock_skew >> $::env(REPORTS_DIR)/clocks_$corner.rpt
report_clock_skew -hold >> $::env(REPORTS_DIR)/clocks_$corner.rpt
set channel [open $::env(REPORTS_DIR)/clocks_$corner.rpt]
puts [read $channel]
close $channel
