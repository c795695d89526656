# Scripted ECO on the routed top: delay cells taken back where they cost setup
# at the slow corner and are not needed for hold at the fast one. The hold
# repair of the earlier stages put them on the engine-response inputs, whose
# capturing registers then sat 74 ps before the registers' mean arrival at
# the slow corner and 33 ps after it at the fast one (routed top); at the
# slow corner the same paths missed setup by up to 9 ps while holding 44 ps of
# hold to spare at the fast one. For each endpoint under TOP_TRIM_SETUP_PS of
# setup (slow), the delay cells on its worst path are taken out, the slowest
# first, as long as its hold slack at the fast corner stays at least
# TOP_TRIM_HOLD_PS, and the nets that they joined are routed again.
source $::env(TOP_FLOW)/load.tcl
source tools/layout.tcl
set rules $::env(PLATFORM)/rcx_patterns.rules
extract_for_timing $rules
read_routed_constraints constraints/bittern_eap.func.sdc
set_routing_layers -signal M2-M7
set_dont_use $::env(TOP_DONT_USE)
set report [file rootname $::env(TOP_OUTPUT_DB)]
report_corner_slack ${report}_before.rpt trim_before

# Delay of each cell on a path: {instance delay}, from the path's points
proc cell_delays {path} {
  set delays {}
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      lassign $previous in_pin in_arrival
      set inst [get_property $pin instance]
      if {$inst ne "" && [get_full_name [get_property $in_pin instance]] eq [get_full_name $inst]} {
        lappend delays [list [get_full_name $inst] [expr {$arrival - $in_arrival}]]
      }
    }
    set previous [list $pin $arrival]
  }
  return $delays
}

set setup_target $::env(TOP_TRIM_SETUP_PS)
set hold_target $::env(TOP_TRIM_HOLD_PS)
set chosen [dict create]
set ends 0
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_target -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  set setup [get_property $path slack]
  set hold_path [lindex [find_timing_paths -to $end -path_delay min -corner fast] 0]
  if {$hold_path eq ""} continue
  set hold [get_property $hold_path slack]
  set fast [dict create]
  foreach pair [cell_delays $hold_path] {
    dict set fast {*}$pair
  }
  # the path's delay cells, slowest (at the slow corner) first
  set cells {}
  foreach pair [cell_delays $path] {
    lassign $pair name delay
    set master [get_property [get_cells $name] ref_name]
    # a port's own buffer stays, even where hold repair made it a delay cell:
    # sign-off asks for a buffer at every port (taking out those of
    # counter0_req_credit and lookup0_req_credit failed its electrical check)
    if {[regexp {^(input|output)\d+$} $name]} continue
    if {[string match HB*xp67_ASAP7_75t_* $master] && [dict exists $fast $name] && ![dict exists $chosen $name]} {
      lappend cells [list $name $delay [dict get $fast $name]]
    }
  }
  set taken 0
  foreach cell [lsort -real -decreasing -index 1 $cells] {
    lassign $cell name slow_delay fast_delay
    if {$setup >= $setup_target} break
    if {$hold - $fast_delay < $hold_target} continue
    dict set chosen $name 1
    set setup [expr {$setup + $slow_delay}]
    set hold [expr {$hold - $fast_delay}]
    incr taken
  }
  if {$taken} {
    incr ends
  }
}
set names [dict keys $chosen]
puts "trim hold: [llength $names] delay cells on $ends endpoints under $setup_target ps of setup"

if {[llength $names]} {
  # the nets that each cell joins, routed again once it is gone
  set touched {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "trim hold: no instance $name"
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched [$net getName]
      }
    }
  }
  global_route -start_incremental
  remove_buffers {*}$names
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc ${report}_drc.rpt -droute_end_iter 64
}
set markers [router_markers ${report}_drc.rpt]
set wiring [wiring_faults]
check_placement -verbose
save_stage 1
extract_for_timing $rules
report_corner_slack ${report}_slack.rpt trim
puts "trim hold: $markers router markers, $wiring wiring faults"
if {$markers || $wiring} {
  error "the routed top has $markers router markers and $wiring wiring faults"
}
