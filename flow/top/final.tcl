# Final top: fill, checks, database, DEF, netlist and GDS with the
# partitions' layout merged in, then timing on extracted wires
source $::env(TOP_FLOW)/load.tcl
source tools/layout.tcl

filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose
set report [file rootname $::env(TOP_OUTPUT_DB)]
set markers [router_markers ${report}_drc.rpt]
set wiring [wiring_faults]
if {$markers || $wiring} {
  error "the final top has $markers router markers and $wiring wiring faults"
}

# Written before extraction, which drops the router's patches; the
# constraints are checked once the wires are extracted
save_stage 0
write_verilog [file rootname $::env(TOP_OUTPUT_DB)].v
# The partitions' GDS joins the cells' layouts; the register files inside it
# have no layout in the kit and stay empty.
write_layout_gds [file rootname $::env(TOP_OUTPUT_DB)].gds $::env(PLATFORM)/KLayout/asap7.lyt \
  [concat $::env(GDS_FILES) $::env(TOP_PARTITION_GDS)] $::env(GDS_ALLOW_EMPTY)

set rules $::env(PLATFORM)/rcx_patterns.rules
extract_for_timing $rules
read_routed_constraints constraints/bittern_eap.func.sdc
check_constraints
report_corner_slack ${report}_slack.rpt final
report_cells ${report}_cells.rpt
puts "final: $markers router markers, $wiring wiring faults"
