# Synthesis with gatesyn, for the partition and for the top.
# Called from tools/tools.mk; all inputs come as environment variables.

set top $::env(SYNTH_TOP)
set_thread_count $::env(THREADS)

# Libraries: standard cells of the slow corner first (they set the units), macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Cells that are barred
# Every flop must have a scan twin, so DFFHQx4 and DFFLQx4 go, and scan flops and
# clock gates come only from the layout's scan swap and from the RTL.
set_dont_use $::env(SYNTH_DONT_USE)

# Registers keep their names, number and polarity, for the equivalence and
# register-level checks against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources; a hardened block or macro below this level stays a black box
set rtl_options [list -top $top]
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# Constraints: the flow's variant of the level's SDC, with the test pins left free
set sdc_mode $::env(SYNTH_SDC_MODE)
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

# Instantiated clock gates stay, also one whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Clock gates on wide enable registers, where the level asks for them
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_BITS)
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

set reports $::env(SYNTH_REPORTS)
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 20 > $reports/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $reports/synth_paths.txt
write_register_record $reports/synth_registers.tsv
write_netlist $::env(SYNTH_OUT)
