# Partition abstract for the top: the LEF, and the timing view of one corner.
# Each corner's view is written in a session of its own, with only that
# corner's Liberty loaded; with several, every view takes the slow corner's
# clock-to-output.
source flow/common/checks.tcl
source tools/layout.tcl
read_db $::env(ABSTRACT_SOURCE)
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
set folder $::env(ABSTRACT_DIR)
set corner $::env(ABSTRACT_CORNER)

# Constraints: the flow's variant of the functional file without its driving
# cells, which would count the top's port buffer into every arc.
set channel [open $::env(SDC_FILE)]
set lines {}
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    lappend lines $line
  }
}
close $channel
set views_sdc $folder/views_$corner.sdc
set channel [open $views_sdc w]
puts $channel "# written by flow/partition/abstract.tcl from $::env(SDC_FILE), without set_driving_cell"
puts $channel [join $lines "\n"]
close $channel

# Behind a built tree the clock is propagated and the port budgets count from
# its mean arrival; on a routed source the wires are extracted.
set block [ord::get_db_block]
set ::clock_tree_built [expr {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]] > 0}]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
suppress_message STA 1122
set ::sdc_mode flow
read_constraints $views_sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$routed} {
  extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
puts "abstract of [file tail $::env(ABSTRACT_SOURCE)] at $corner: clock tree [expr {$::clock_tree_built ? {built} : {ideal}}], wires [expr {$routed ? {extracted} : {estimated}}]"
report_checks -path_delay max -digits 1 > $folder/eap_partition_$corner.setup.rpt
report_checks -path_delay min -digits 1 > $folder/eap_partition_$corner.hold.rpt

write_timing_model -library_name eap_partition_$corner -cell_name eap_partition $folder/eap_partition_$corner.lib
if {$::env(ABSTRACT_LEF)} {
  write_abstract_lef -bloat_occupied_layers $folder/eap_partition.lef
}
