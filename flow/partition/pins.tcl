# Pins: context ports on the south edge, everything else on the north edge
set die [$block getDieArea]
set tech [$db getTech]

# Ports of one group, sorted by bit
proc ports_matching {block patterns} {
  set found {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend bits [list $bit $name]
      }
    }
    foreach entry [lsort -integer -index 0 $bits] {
      lappend found [lindex $entry 1]
    }
  }
  return $found
}

# Place a row of pins evenly along an edge, alternating between the pin layers
proc place_edge {block names edge} {
  set dbu [$block getDbUnitsPerMicron]
  set tech [[$block getDataBase] getTech]
  set die [$block getDieArea]
  set layers $::env(PIN_LAYERS)
  set pitch [expr {double([$die dx]) / ([llength $names] + 1)}]
  set y [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
  set index 0
  foreach name $names {
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [lindex [$block getTrackGrids] 0]
    foreach candidate [$block getTrackGrids] {
      if {[[$candidate getTechLayer] getName] eq [$layer getName]} {
        set grid $candidate
      }
    }
    set tracks [$grid getGridX]
    set first [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $first}]
    set x [expr {[$die xMin] + ($index + 1) * $pitch}]
    set x [expr {$first + round(($x - $first) / $step) * $step}]
    set width [expr {double([$layer getWidth]) / $dbu}]
    place_pin -pin_name $name -layer [$layer getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size [list $width [expr {4 * $width}]] -force_to_die_boundary
    incr index
  }
  puts "[llength $names] pins on the $edge edge, [format %.1f [expr {1000.0 * $pitch / $dbu}]] nm apart"
}

# South edge
# Each context bit's three pins sit together (returned context, merged output,
# incoming context), from byte 0 in the west to byte 47 in the east.
set south [concat [ports_matching $block {ctx_delayed_valid ctx_out_valid ctx_in_valid ctx_out_status*}]]
for {set bit 0} {$bit < 384} {incr bit} {
  lappend south "ctx_delayed_data\[$bit\]" "ctx_out_data\[$bit\]" "ctx_in_data\[$bit\]"
}
place_edge $block $south south

# North edge, from west to east
# Config bus and BIST first, requests next, then clock and reset in the middle,
# and the returns last, above the slot store macros that they write.
set north [ports_matching $block {
  cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*
  mbist_mode mbist_start mbist_done mbist_fail test_mode scan_en
  lookup_req_valid lookup_req_port* lookup_req_tag* lookup_req_key*
  counter_req_valid counter_req_port counter_req_tag* counter_req_index*
  clk rst_n
  lookup_rsp_valid lookup_rsp_tag* lookup_rsp_data*
  counter_rsp_valid counter_rsp_tag* counter_rsp_data*
}]
# Scan pins are spread along the edge, each segment's pair above its strip of flops.
set scan_in [ports_matching $block {scan_in*}]
set scan_out [ports_matching $block {scan_out*}]
set segments [llength $scan_in]
for {set segment [expr {$segments - 1}]} {$segment >= 0} {incr segment -1} {
  set at [expr {int(($segment + 0.5) * [llength $north] / $segments)}]
  set north [linsert $north $at [lindex $scan_in $segment] [lindex $scan_out $segment]]
}
place_edge $block $north north

# Every port has its pin
set missing {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "ports without a pin: [lrange $missing 0 9]"
}
