# scan_clk0's trunk (specification, Long wires, Shift clock trunks): a planned
# line of repeaters from the west-edge port along the row of the core clock
# mux to mid-spine, in place of what repair would make of one unbuffered net
# with loads 290 um apart (about 430 ps of buffers at the slow corner). Each
# of the three muxes that scan_clk0 feeds (register, group 0 and core) hangs
# on its nearest repeater. The clock tree stage then measures the line and
# sizes the shift balance on it. Sourced by global_place.tcl after the first
# placement; uses its hold_at.
set trunk_master [[ord::get_db] findMaster $::env(TOP_SCAN_TRUNK_REPEATER)]
if {$trunk_master eq "NULL"} {
  error "scan trunk: no cell $::env(TOP_SCAN_TRUNK_REPEATER)"
}
set trunk_port [$block findBTerm scan_clk0]
set trunk_net [$trunk_port getNet]
set trunk_loads [$trunk_net getITerms]
if {[llength $trunk_loads] != 3} {
  error "scan trunk: scan_clk0 has [llength $trunk_loads] loads, expected the three clock muxes"
}
set core_load NULL
set far_x 0
foreach iterm $trunk_loads {
  lassign [[$iterm getInst] getLocation] x y
  if {$x > $far_x} {
    set far_x $x
    set core_load $iterm
  }
}
lassign [[$core_load getInst] getLocation] core_x core_y

# Repeaters from the west edge eastwards, TOP_SCAN_TRUNK_UM apart, one row
# above the core mux's
set trunk_y [expr {$core_y + [units 0.27]}]
set trunk_x [units $::env(TOP_SCAN_TRUNK_START_UM)]
set repeaters {}
while {$trunk_x < $core_x} {
  set inst [odb::dbInst_create $block $trunk_master scan_trunk_[llength $repeaters]]
  hold_at $inst $trunk_x $trunk_y
  lappend repeaters $inst
  incr trunk_x [units $::env(TOP_SCAN_TRUNK_UM)]
}

# Each mux on its nearest repeater; repeater k drives repeater k+1
proc trunk_pin {inst direction} {
  foreach term [$inst getITerms] {
    if {($direction eq "in" && [$term isInputSignal]) || ($direction eq "out" && [$term isOutputSignal])} {
      return $term
    }
  }
  error "scan trunk: [$inst getName] has no $direction pin"
}
set trunk_nets {}
for {set index 0} {$index < [llength $repeaters]} {incr index} {
  set net [odb::dbNet_create $block scan_trunk_net_$index]
  $net setSigType CLOCK
  [trunk_pin [lindex $repeaters $index] out] connect $net
  lappend trunk_nets $net
}
foreach iterm $trunk_loads {
  lassign [[$iterm getInst] getLocation] x y
  set nearest 0
  set distance 1e12
  for {set index 0} {$index < [llength $repeaters]} {incr index} {
    lassign [[lindex $repeaters $index] getLocation] rx ry
    set d [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $index
    }
  }
  $iterm disconnect
  $iterm connect [lindex $trunk_nets $nearest]
  puts [format "scan trunk: %s on repeater %d, %.1f um away" [[$iterm getInst] getName] $nearest [microns $distance]]
}
[trunk_pin [lindex $repeaters 0] in] connect $trunk_net
for {set index 1} {$index < [llength $repeaters]} {incr index} {
  [trunk_pin [lindex $repeaters $index] in] connect [lindex $trunk_nets [expr {$index - 1}]]
}

# Repairs leave the line as it stands; its nets run on M6 and M7.
set trunk_names [concat [list [$trunk_net getName]] [lmap net $trunk_nets {$net getName}]]
set_dont_touch [get_cells [lmap inst $repeaters {$inst getName}]]
set_dont_touch [get_nets $trunk_names]
keep_nets_on_layers $::env(TOP_FAST_NET_LAYERS) [get_nets $trunk_names]
puts "scan trunk: [llength $repeaters] repeaters ($::env(TOP_SCAN_TRUNK_REPEATER)) from scan_clk0 to the core mux"
