# Clock tree, port budgets against the tree, setup and hold repair at both corners
source flow/common/corners.tcl
load_corners $::env(RESULTS_DIR)/5_place.odb

build_clock_tree $::env(CTS_MAX_SKEW) $::env(CTS_MAX_SLEW) {*}$::env(CTS_ARGS)

# Port budgets follow the tree: the constraints are read again, now against the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_flow_constraints
check_constraints_built
estimate_parasitics -placement
report_corners 6_cts_tree

# Repair after the tree: limits, setup, then hold with its margin
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
estimate_parasitics -placement
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

check_macros
check_supplies
estimate_parasitics -placement
save_stage 6_cts 1
report_corners 6_cts
report_paths 6_cts
