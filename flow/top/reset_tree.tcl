# rst_n to the eight partitions (specification, Long wires): a planned line of
# repeaters along the spine's south edge in place of what repair would make of
# one net with loads strung along 520 um. The port's buffer keeps the top's own
# loads (the reset synchronizer and its test bypass) and drives the heads of
# two chains at mid-spine; each repeater stands above one partition's rst_n
# pin, drives it and the next repeater outwards, one partition pitch away.
# Sourced by global_place.tcl after the first placement; uses its hold_at.
set reset_master [[ord::get_db] findMaster $::env(TOP_RESET_REPEATER)]
if {$reset_master eq "NULL"} {
  error "reset tree: no cell $::env(TOP_RESET_REPEATER)"
}

# The net that reaches the partitions' rst_n pins, behind the port's buffer
set reset_pins {}
for {set partition 0} {$partition < 8} {incr partition} {
  set iterm [[$block findInst u_partition$partition] findITerm rst_n]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "reset tree: u_partition$partition/rst_n is not connected"
  }
  lappend reset_pins $iterm
}
set reset_net [[lindex $reset_pins 0] getNet]
foreach iterm $reset_pins {
  if {[$iterm getNet] ne $reset_net} {
    error "reset tree: the partitions' rst_n pins are not on one net"
  }
}

# Above each pin, clear of the first rows of the pin field
set reset_y [expr {$spine_bottom + [units $::env(TOP_RESET_ROW_UM)]}]
set repeaters {}
set made 0
foreach iterm $reset_pins partition {0 1 2 3 4 5 6 7} {
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$reset_master getWidth] / 2}]
  set inst [odb::dbInst_create $block $reset_master reset_repeater_$partition]
  hold_at $inst $x $reset_y
  $inst setPlacementStatus FIRM
  lappend repeaters $inst
  incr made
}

# Wiring: port buffer -> repeaters 3 and 4; repeater k -> partition k and the
# repeater one further out (2, 1, 0 to the west; 5, 6, 7 to the east)
proc reset_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} { return $term }
  }
  error "reset tree: [$inst getName] has no input"
}
proc reset_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  error "reset tree: [$inst getName] has no output"
}
set reset_nets {}
foreach iterm $reset_pins {
  $iterm disconnect
}
[reset_input [lindex $repeaters 3]] connect $reset_net
[reset_input [lindex $repeaters 4]] connect $reset_net
foreach partition {0 1 2 3 4 5 6 7} {
  set net [odb::dbNet_create $block reset_tree_$partition]
  $net setSigType SIGNAL
  [reset_output [lindex $repeaters $partition]] connect $net
  [lindex $reset_pins $partition] connect $net
  set next [expr {$partition < 4 ? $partition - 1 : $partition + 1}]
  if {$next >= 0 && $next <= 7} {
    [reset_input [lindex $repeaters $next]] connect $net
  }
  lappend reset_nets [$net getName]
}
lappend reset_nets [$reset_net getName]

# Repairs leave the line as it stands; its nets run on the fastest layers.
set_dont_touch [get_cells [lmap inst $repeaters {$inst getName}]]
set_dont_touch [get_nets $reset_nets]
keep_nets_on_layers $::env(TOP_FAST_NET_LAYERS) [get_nets $reset_nets]
puts "reset tree: $made repeaters ($::env(TOP_RESET_REPEATER)) on [llength $reset_nets] nets, from net [$reset_net getName]"
