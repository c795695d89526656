# Global placement, timing driven, scan stitching by location, legal places
source flow/common/load.tcl
load_design $::env(RESULTS_DIR)/3_scan.odb

# The south edge carries the context pins on M3 and M5, about 19 a micron.
# The rows beside it are kept at half density so that the wires to those pins
# can leave the edge; with the same density as elsewhere, one placement left
# global route 3 gcells over capacity there (15 before repair).
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set edge_band [create_blockage -max_density $::env(PIN_EDGE_DENSITY) -region [list \
  [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMin]) / $dbu + $::env(PIN_EDGE_BAND)}]]]

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source flow/partition/scan_stitch.tcl

# Place the stitched design again from where it stands
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# The band has done its work; the fixed taps and edge cells under it would
# fail the placement check.
odb::dbBlockage_destroy $edge_band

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
