# One round of the port ECO on the routed top: the edits that port_eco.py chose
# from sessions of one mode at one corner each (TOP_PORT_EDITS), one a line:
#   remove INSTANCE         a delay cell taken out
#   swap INSTANCE MASTER    a delay cell swapped for another: smaller for setup,
#                           larger for hold
#   insert PIN MASTER       a delay cell put before an endpoint's pin
#   repeat NET MASTER X Y   a repeater after the net's driver, at X Y (um)
# Only the edited and new cells move in legalisation; the nets that they join
# are routed again, and the router's check and the wiring check must find
# nothing.
source $::env(TOP_FLOW)/load.tcl
source tools/layout.tcl
set_routing_layers -signal M2-M7
set_dont_use $::env(TOP_DONT_USE)
set report [file rootname $::env(TOP_OUTPUT_DB)]

# The delay cells that the edits name; TOP_DONT_USE bars them for repair
set ladder [get_lib_cells $::env(HOLD_CELLS)]
unset_dont_use $ladder

proc odb_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "port edit: no instance $name"
  }
  return $inst
}
proc signal_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
proc sta_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "port edit: no single pin $name"
  }
  return $pin
}
# The pin before which a delay cell goes for an endpoint: the endpoint's own
# pin, or for an output port the input of the port's buffer, which stays at
# the port
proc load_pin {name} {
  if {[string first / $name] >= 0} {
    return [sta_pin $name]
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port edit: no port $name"
  }
  foreach term [[$bterm getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [sta_pin "[$inst getName]/[[$input getMTerm] getName]"]
        }
      }
    }
  }
  error "port edit: the port $name has no driving cell with an input"
}

set channel [open $::env(TOP_PORT_EDITS)]
set lines [split [string trim [read $channel]] "\n"]
close $channel
if {![llength $lines] || [lindex $lines 0] eq ""} {
  error "port edit: $::env(TOP_PORT_EDITS) holds no edit"
}

global_route -start_incremental
set touched {}
set movable {}
set removed {}
set counts [dict create remove 0 swap 0 insert 0 repeat 0]
set index 0
foreach line $lines {
  set words [split $line]
  switch -- [lindex $words 0] {
    remove {
      set inst [odb_inst [lindex $words 1]]
      lappend touched {*}[signal_nets $inst]
      lappend removed [lindex $words 1]
    }
    swap {
      set inst [odb_inst [lindex $words 1]]
      lappend touched {*}[signal_nets $inst]
      if {![replace_cell [get_cells [string map {[ \\[ ] \\]} [lindex $words 1]]] [lindex $words 2]]} {
        error "port edit: [lindex $words 1] could not become [lindex $words 2]"
      }
      lappend movable [lindex $words 1]
    }
    insert {
      set pin [load_pin [lindex $words 1]]
      lappend touched [get_full_name [get_nets -of_objects $pin]]
      set name port_hold_$index
      set new [insert_buffer -buffer_cell [lindex $words 2] -load_pins $pin -buffer_name $name -net_name ${name}_net]
      set new_name [get_full_name $new]
      lappend touched {*}[signal_nets [odb_inst $new_name]]
      lappend movable $new_name
      incr index
    }
    repeat {
      lassign $words kind net_name master x y
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $net_name]]
      }
      if {$net eq "NULL"} {
        error "port edit: no net $net_name"
      }
      lappend touched [$net getName]
      set name port_slew_$index
      set new [insert_buffer -buffer_cell $master -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net]
      set new_name [get_full_name $new]
      lappend touched {*}[signal_nets [odb_inst $new_name]]
      lappend movable $new_name
      incr index
    }
    default {
      error "port edit: unread line: $line"
    }
  }
  dict incr counts [lindex $words 0]
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}
puts "port edit: [dict get $counts remove] removed, [dict get $counts swap] swapped, [dict get $counts insert] inserted, [dict get $counts repeat] repeaters"

# Only edited and new cells move: the rest are locked for legalisation
set locked {}
set keep [dict create]
foreach name $movable {
  dict set keep $name 1
}
foreach inst [$block getInsts] {
  if {[dict exists $keep [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_dont_use $ladder

foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc ${report}_drc.rpt -droute_end_iter 64

# Markers that routing left: the wires of the nets they name are destroyed
# and routed again, in up to two rounds, as in the ECO stage (seen: 3,255
# markers in the band over the partitions' pins, after a round that put 143
# delay cells before the spine registers there)
proc marked_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set names [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names $name 1
  }
  return [dict keys $names]
}
for {set round 1} {$round <= 2} {incr round} {
  set markers [router_markers ${report}_drc.rpt]
  if {!$markers} {
    break
  }
  set names [marked_nets ${report}_drc.rpt]
  puts "port edit: round $round routes again the [llength $names] nets of $markers markers"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc ${report}_drc.rpt -droute_end_iter 64
}
set markers [router_markers ${report}_drc.rpt]
set wiring [wiring_faults]
check_placement -verbose
# the constraint check times the design, on wires estimated from placement
estimate_parasitics -placement
save_stage 1
puts "port edit: $markers router markers, $wiring wiring faults"
if {$markers || $wiring} {
  error "the routed top has $markers router markers and $wiring wiring faults"
}
