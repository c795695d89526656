# Final partition: fill, checks, database, DEF, netlist and GDS, then timing
# on extracted wires
source flow/common/corners.tcl
set ::clock_tree_built 1
load_corners $::env(RESULTS_DIR)/8_eco.odb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_macros
check_supplies
set markers [router_markers $::env(REPORTS_DIR)/9_final_drc.rpt]
set wiring [wiring_faults]
if {$markers || $wiring} {
  error "the final partition has $markers router markers and $wiring wiring faults"
}

# Written before extraction, which drops the router's patches
save_stage 9_final 1
write_verilog $::env(RESULTS_DIR)/9_final.v
# The register file has no layout in the kit; its cell stays empty in the GDS.
write_layout_gds $::env(RESULTS_DIR)/9_final.gds $::env(PLATFORM_DIR)/KLayout/asap7.lyt $::env(GDS_FILES) \
  $::env(GDS_ALLOW_EMPTY)

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_for_timing $rules
report_corners 9_final
report_paths 9_final
puts "final: $markers router markers, $wiring wiring faults"
