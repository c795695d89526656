# Partition port budgets from the top's layout: for each north port group,
# the worst top-side delay over the eight partitions at the slow corner in
# func mode, with the global routes' parasitics; for the context ports, the
# strip's delay between the top port and the partition pin.
source $::env(TOP_FLOW)/load.tcl

set_wire_rc -clock -layer M5
# Signals from M2, as in the partition: M1 holds the cells' pins and rails, and
# wires on it left V0 narrower than M1 across two vias (V0.M1.AUX.3)
set_routing_layers -signal M2-M7
global_route -allow_congestion
estimate_parasitics -global_routing

# Budget figures of the top's constraints (ps)
set period 1000.0
set top_uncertainty 30.0
set context_outside 450.0
set partitions 8

# North groups: name, partition pin direction, pin patterns
set north_groups {
  lookup_req  out {lookup_req_*}
  counter_req out {counter_req_*}
  cfg_out     out {cfg_ack cfg_rdata[*]}
  mbist_out   out {mbist_done mbist_fail}
  lookup_rsp  in  {lookup_rsp_*}
  counter_rsp in  {counter_rsp_*}
  cfg_in      in  {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
  mbist_in    in  {mbist_start}
  rst_n       in  {rst_n}
}
set context_groups {
  ctx_in      in  {ctx_in_valid ctx_in_data[*] ctx_delayed_valid ctx_delayed_data[*]}
  ctx_out     out {ctx_out_valid ctx_out_data[*] ctx_out_status[*]}
}

# Partition pins of a group, by full name
proc group_pins {partition patterns} {
  set found {}
  foreach pattern $patterns {
    foreach pin [get_pins u_partition$partition/$pattern] {
      dict set found [get_full_name $pin] $pin
    }
  }
  if {![dict size $found]} {
    error "no pins of u_partition$partition match $patterns"
  }
  return $found
}

# {arrival name} at the first point of a path whose pin is in the set
proc point_on {end names} {
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    if {[dict exists $names $name]} {
      return [list [get_property $point arrival] $name]
    }
  }
  error "no point of the path through [get_full_name [get_property $end endpoint]] lies on the group's pins"
}

# Late paths of a group, one or two per endpoint
proc group_paths {option pins} {
  set ends [find_timing_paths $option [dict values $pins] -path_delay max -group_path_count 1000000 -endpoint_path_count 2]
  if {![llength $ends]} {
    error "no timed path $option [lindex [dict keys $pins] 0] and the rest of its group"
  }
  return $ends
}

# Worst top-side delay of one group in one partition: {delay pin other_end}.
# Partition output: the pin's arrival to the first top register, setup
# included (the capture edge less the uncertainty less the slack, measured
# from the pin). Partition input: the arrival at the pin from the launching
# top register's edge.
proc north_worst {partition direction patterns} {
  set pins [group_pins $partition $patterns]
  set worst {-1e9 {} {}}
  if {$direction eq "out"} {
    foreach end [group_paths -through $pins] {
      lassign [point_on $end $pins] at_pin pin
      set delay [expr {$::period - $::top_uncertainty - [get_property $end slack] - $at_pin}]
      if {$delay > [lindex $worst 0]} {
        set worst [list $delay $pin [get_full_name [get_property $end endpoint]]]
      }
    }
  } else {
    foreach end [group_paths -to $pins] {
      set delay [get_property $end arrival]
      if {$delay > [lindex $worst 0]} {
        set worst [list $delay [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
      }
    }
  }
  return $worst
}

# Strip delay of one context group in one partition: {delay pin port},
# between the top port and the partition pin
proc strip_worst {partition direction patterns} {
  set pins [group_pins $partition $patterns]
  set worst {-1e9 {} {}}
  if {$direction eq "in"} {
    foreach end [group_paths -to $pins] {
      set port_name [get_full_name [get_property $end startpoint]]
      set delay [expr {[get_property $end arrival] - [lindex [point_on $end [dict create $port_name 1]] 0]}]
      if {$delay > [lindex $worst 0]} {
        set worst [list $delay [get_full_name [get_property $end endpoint]] $port_name]
      }
    }
  } else {
    foreach end [group_paths -through $pins] {
      set port_name [get_full_name [get_property $end endpoint]]
      lassign [point_on $end $pins] at_pin pin
      set delay [expr {[get_property $end arrival] - $at_pin}]
      if {$delay > [lindex $worst 0]} {
        set worst [list $delay $pin $port_name]
      }
    }
  }
  return $worst
}

# Outside budget rounded up to 5 ps
proc rounded {value} {
  expr {int(ceil($value / 5.0)) * 5}
}

set report [expr {[info exists ::env(TOP_BUDGET_REPORT)] ? $::env(TOP_BUDGET_REPORT) : "$::env(REPORTS_DIR)/partition_budgets.txt"}]
set channel [open $report w]
puts $channel [format "%-12s %-4s %s  %8s %8s %8s  %s" group dir "per partition 0..7 (ps)" worst outside inside "worst pin / other end"]
foreach {name direction patterns} $north_groups {
  set row {}
  set worst {-1e9 {} {}}
  for {set partition 0} {$partition < $partitions} {incr partition} {
    set found [north_worst $partition $direction $patterns]
    lappend row [format %.0f [lindex $found 0]]
    if {[lindex $found 0] > [lindex $worst 0]} {
      set worst $found
    }
  }
  set outside [rounded [expr {[lindex $worst 0] + $top_uncertainty}]]
  puts $channel [format "%-12s %-4s %s  %8.1f %8d %8d  %s / %s" $name $direction [join $row " "] \
    [lindex $worst 0] $outside [expr {int($period) - $outside}] [lindex $worst 1] [lindex $worst 2]]
}
foreach {name direction patterns} $context_groups {
  set row {}
  set worst {-1e9 {} {}}
  for {set partition 0} {$partition < $partitions} {incr partition} {
    set found [strip_worst $partition $direction $patterns]
    lappend row [format %.0f [lindex $found 0]]
    if {[lindex $found 0] > [lindex $worst 0]} {
      set worst $found
    }
  }
  set outside [rounded [expr {$context_outside + [lindex $worst 0]}]]
  puts $channel [format "%-12s %-4s %s  %8.1f %8d %8d  %s / %s" $name $direction [join $row " "] \
    [lindex $worst 0] $outside [expr {int($period) - $outside}] [lindex $worst 1] [lindex $worst 2]]
}
puts $channel "north: outside = worst top side + $top_uncertainty ps uncertainty, rounded up to 5 ps; inside = $period - outside"
puts $channel "context: worst is the strip (port to pin); outside = $context_outside + strip, rounded up to 5 ps"
close $channel
puts [read [open $report]]
