# Timing of one mode at one corner on a routed stage, as sign-off times it:
# only that corner's Liberty in the session (TOP_LIBS), the wires extracted
# first, then the mode's constraints read behind the built tree, so that the
# register from which the port budgets count is chosen on the real wires at
# this corner alone. Nothing is changed or saved.
#
# Two ways in, as for the port ECO's facts: in the layout tool, on the stage's
# database, extracted here; or in OpenROAD's timer, which sign-off uses
# (TOP_CORNER_DEF set), on the stage's DEF and the SPEF of OpenROAD's
# extractor (TOP_CORNER_SPEF, extract_spef.tcl), with TOP_LEFS.
if {[info exists ::env(TOP_CORNER_DEF)] && $::env(TOP_CORNER_DEF) ne ""} {
  foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
  }
  foreach lef $::env(TOP_LEFS) {
    read_lef $lef
  }
  read_def $::env(TOP_CORNER_DEF)
  read_spef $::env(TOP_CORNER_SPEF)
  set mode $::env(TOP_MODE)
  set ::clock_tree_built 1
  read_sdc constraints/bittern_eap.$mode.sdc
  set_propagated_clock [all_clocks]
} else {
  source $::env(TOP_FLOW)/load.tcl
  source tools/layout.tcl
  # Each mode's case analysis ties pins of the partitions' timing views.
  quiet_tied_view_pins
  extract_for_timing $::env(PLATFORM)/rcx_patterns.rules
  if {$mode eq "flow"} {
    error "corner timing needs TOP_MODE set to one of the sign-off modes"
  }
  read_routed_constraints constraints/bittern_eap.$mode.sdc
}

set report $::env(TOP_CORNER_REPORT)
set channel [open $report.txt w]
foreach side {max min} {
  set word [expr {$side eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -path_delay $side -group_path_count 100000 -slack_max 0]
  puts $channel [format "%s %s %s wns %.1f tns %.1f violators %d" $mode $::env(TOP_CORNER_NAME) $word \
    [worst_slack -$side] [total_negative_slack -$side] [llength $paths]]
}
close $channel
set channel [open $report.txt]
puts [read $channel]
close $channel
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 -format full_clock_expanded > ${report}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout} -digits 1 -format full_clock_expanded > ${report}_hold.rpt
