# Clock arrival and port timing of the routed top, one mode at one corner
source flow/common/checks.tcl
source tools/layout.tcl

set mode $::env(INTEGRATION_MODE)
set corner $::env(INTEGRATION_CORNER)
set_thread_count $::env(INTEGRATION_THREADS)
foreach lib $::env(INTEGRATION_LIBS) {
  read_liberty $lib
}
read_db $::env(INTEGRATION_DB)

# Wire values as the layout flow sets them
source $::env(PLATFORM)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# A mode's case analysis ties pins of the partitions' timing views.
quiet_tied_view_pins
extract_for_timing $::env(PLATFORM)/rcx_patterns.rules

# The constraints are read on the extracted wires behind the built tree, so
# that the register from which the budgets count is the one sign-off takes.
# Any warning stops the session, but the timer's notes on the wires pass.
set ::clock_tree_built 1
set text [printed_by [list read_sdc constraints/bittern_eap.$mode.sdc]]
set warnings [lsearch -all -inline -not -regexp [split $text "\n"] {^(\[INFO |$)}]
if {[llength $warnings]} {
  puts [join $warnings "\n"]
  error "the constraints of $mode mode warn (a name that matches nothing, or a command that does nothing)"
}
set_propagated_clock [all_clocks]

set out [open $::env(INTEGRATION_OUT).txt w]
set paths [open $::env(INTEGRATION_OUT).rpt w]
puts $out "session $mode $corner [file tail $::env(INTEGRATION_DB)]"

# Registers that the data ports reach, and that reach the data ports
set quiet_ports {clk reg_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3 rst_n reg_rst_n mbist_start test_mode scan_en mbist_mode}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $quiet_ports} {
    lappend data_inputs $port
  }
}
set port_cells {}
foreach cell [concat [fanout_end_cells $data_inputs] [fanin_start_cells [all_outputs]]] {
  dict set port_cells [get_full_name $cell] 1
}

# Clock arrival at each register's clock pin, midway between early and late
# as the port budgets' reference takes it, less the clock's own edge
foreach clock [all_clocks] {
  set name [get_name $clock]
  set rise [expr {[lindex [$clock waveform] 0] * 1e12}]
  set fall [expr {[lindex [$clock waveform] 1] * 1e12}]
  puts $out [format "clock %s period %.1f rise %.1f fall %.1f" $name [get_property $clock period] $rise $fall]

  set top {}
  set port_top {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_cells -of_objects $pin]
    set cell [get_full_name $instance]
    set early [expr {[get_property $pin arrival_min_rise] - $rise}]
    set late [expr {[get_property $pin arrival_max_rise] - $rise}]
    if {[get_property $instance is_macro]} {
      puts $out [format "partition %s %s %.2f %.2f %.2f %d" $name $cell $early $late \
        [get_property $pin slew_max_rise] [dict exists $port_cells $cell]]
      continue
    }
    set middle [expr {($early + $late) / 2}]
    lappend top $middle
    if {[dict exists $port_cells $cell]} {
      lappend port_top $middle
    }
  }
  foreach {kind times} [list top $top port $port_top] {
    if {[llength $times]} {
      puts $out [format "registers %s %s %d %.2f %.2f %.2f" $name $kind [llength $times] \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]]
    } else {
      puts $out "registers $name $kind 0"
    }
  }
}

# The port end of a path first, then its register end
proc port_first {one other} {
  expr {[llength [get_ports -quiet $other]] - [llength [get_ports -quiet $one]]}
}

# Worst path of each port group, by path group, late and early. Its report
# gives the path group and the port's external delay, and an input's delay
# counts from the clock at its start.
proc report_group {name side ports} {
  set direction [expr {$side eq "from" ? "-from" : "-to"}]
  foreach {delay check} {max setup min hold} {
    set ends [find_timing_paths $direction $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts $::out "port {$name} $side $check none"
      continue
    }
    foreach end $ends {
      set start [get_property $end startpoint]
      set finish [get_property $end endpoint]
      sta::with_output_to_variable text [list report_checks -from $start -to $finish -path_delay $delay \
        -format full_clock_expanded -digits 2]
      puts $::paths $text
      if {![regexp -line {^Path Group: (.+)$} $text -> group]} {
        error "no path group in the report of the path from [get_full_name $start] to [get_full_name $finish]"
      }
      set external none
      regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+\S*\s*(input|output) external delay} $text -> external
      set launch [get_property $end startpoint_clock]
      set launch [expr {$launch eq "" ? "none" : [get_name $launch]}]
      puts $::out [format "port {%s} %s %s {%s} {%s} %.2f %s %s %s" $name $side $check [string trim $group] $launch \
        [get_property $end slack] $external {*}[lsort -command port_first \
        [list [get_full_name $start] [get_full_name $finish]]]]
    }
  }
}

set engine_inputs {lookup*_req_credit lookup*_rsp_valid lookup*_rsp_tag[*] lookup*_rsp_data[*]
  counter*_req_credit counter*_rsp_valid counter*_rsp_tag[*] counter*_rsp_data[*]}
set engine_outputs {lookup*_req_valid lookup*_req_tag[*] lookup*_req_key[*] lookup*_rsp_credit
  counter*_req_valid counter*_req_tag[*] counter*_req_index[*] counter*_rsp_credit}
set context_inputs {ctx*_in_valid ctx*_in_data[*] ctx*_delayed_valid ctx*_delayed_data[*]}
set context_outputs {ctx*_out_valid ctx*_out_data[*] ctx*_out_status[*]}
set register_inputs {reg_req reg_write reg_addr[*] reg_wdata[*]}
set register_outputs {reg_ack reg_rdata[*]}

if {$mode eq "shift"} {
  set groups [list \
    "scan inputs" from {scan_in[*]} \
    "scan outputs" to {scan_out[*]} \
    "engine inputs" from $engine_inputs \
    "context inputs" from $context_inputs \
    "register inputs" from $register_inputs]
} else {
  set groups [list \
    "engine inputs" from $engine_inputs \
    "engine outputs" to $engine_outputs \
    "context inputs" from $context_inputs \
    "context outputs" to $context_outputs \
    "register inputs" from $register_inputs \
    "register outputs" to $register_outputs \
    "BIST status" to {mbist_done mbist_fail} \
    "resets and BIST start" from {rst_n reg_rst_n mbist_start}]
}
foreach {name side patterns} $groups {
  report_group $name $side [get_ports $patterns]
}
puts $out "end"
close $paths
close $out
