# Global placement, timing driven, scan stitching by location, legal places
source flow/common/load.tcl
load_design $::env(RESULTS_DIR)/3_scan.odb

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source flow/partition/scan_stitch.tcl

# Place the stitched design again from where it stands
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# Legal places, so that halos, taps and the early sign-off judge real rows
detailed_placement
check_placement -verbose

# Stitched design: macros, supplies and constraints whole
check_macros
check_supplies
check_constraints

estimate_parasitics -placement
save_stage 4_gpl 1
write_verilog $::env(RESULTS_DIR)/4_gpl.v
report_stage 4_gpl
