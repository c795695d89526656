# Extraction of a routed stage by OpenROAD's extractor, as sign-off extracts:
# the stage's DEF (TOP_EXTRACT_DEF) with TOP_LEFS, the cut layers' resistance
# from the platform's via values (setRC.tcl, in kilo-ohms there), one process
# corner from the platform's extraction rules, written to TOP_EXTRACT_SPEF.
# The layout tool's extraction has no coupling capacitance, and with it a
# shift-mode hold path of the register bridge read 10.6 ps where sign-off
# read -0.28 ps; this extraction, timed in OpenROAD's timer, read -0.28 ps.
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_EXTRACT_DEF)

set channel [open $::env(PLATFORM)/setRC.tcl]
set text [read $channel]
close $channel
set cuts 0
foreach {match layer kilo_ohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  set layer_object [[ord::get_db_tech] findLayer $layer]
  if {$layer_object eq "NULL"} {
    error "extract: the platform names a cut layer $layer that the technology lacks"
  }
  $layer_object setResistance [expr {$kilo_ohms * 1000.0}]
  incr cuts
}
if {$cuts == 0} {
  error "extract: no via resistance in $::env(PLATFORM)/setRC.tcl"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(TOP_EXTRACT_SPEF)
puts "extract: $cuts cut layers' resistance set; SPEF written to $::env(TOP_EXTRACT_SPEF)"
