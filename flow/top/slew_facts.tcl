# Slew facts for the port ECO, in OpenROAD's timer, which sign-off uses. The
# layout tool's timer read 210 ps at the end of a 173 um net of the routed
# top of b787ec9 where this one, on the same parasitics, read 329 ps against
# the kit's 320 ps limit, as sign-off did; the two agree on short nets. The
# session reads the stage's DEF and the SPEF of its slow-corner facts session
# (TOP_SLEW_DEF, TOP_SLEW_SPEF) with the slow corner's Liberty (TOP_LIBS), and
# writes each net that has a cell pin over TOP_SLEW_SHARE of TOP_SLEW_LIMIT_PS:
#   slew NET PIN SLEW DRIVER_X DRIVER_Y FAR_X FAR_Y
# in ps and um, FAR being the net's load farthest from its driver. Nothing is
# changed or saved.
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_SLEW_DEF)
read_spef $::env(TOP_SLEW_SPEF)
set ::clock_tree_built 1
read_sdc constraints/bittern_eap.func.sdc
set_propagated_clock [all_clocks]

set bound [expr {$::env(TOP_SLEW_SHARE) * $::env(TOP_SLEW_LIMIT_PS)}]
set_max_transition $bound [current_design]
set report $::env(TOP_SLEW_FILE).rpt
report_check_types -max_slew -violators -max_count 10000000 -no_line_splits -digits 3 > $report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $report]
set text [read $channel]
close $channel
set nets [dict create]
foreach line [split $text "\n"] {
  # Pin, limit, slew, slack; ports are left to their own budgets
  if {![regexp {^(\S+/\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> name limit slew slack]} continue
  set slash [string last / $name]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] == 1} {
    set inst [sta::sta_to_db_inst [$pin instance]]
  } else {
    # a hardened block's bus pin, whose instance name needs no escape
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  }
  if {$inst eq "NULL"} {
    error "slew facts: no instance for $name"
  }
  set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$term eq "NULL"} {
    error "slew facts: no pin $name"
  }
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set key [$net getName]
  if {[dict exists $nets $key] && [lindex [dict get $nets $key] 1] >= $slew} continue
  dict set nets $key [list $name $slew $net]
}
set out [open $::env(TOP_SLEW_FILE) w]
dict for {key entry} $nets {
  lassign $entry name slew net
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] ok dx dy
  set far 0
  set fx $dx
  set fy $dy
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lassign [$term getAvgXY] ok x y
    set span [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$span > $far} {
      set far $span
      set fx $x
      set fy $y
    }
  }
  puts $out [format "slew\t%s\t%s\t%.1f\t%.3f\t%.3f\t%.3f\t%.3f" $key $name $slew \
    [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] [expr {double($fx) / $dbu}] [expr {double($fy) / $dbu}]]
}
puts $out "end [dict size $nets]"
close $out
puts "slew facts: [dict size $nets] nets with a cell pin over $bound ps"
