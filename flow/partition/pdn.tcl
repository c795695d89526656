# Power grid: M1 and M2 rails, M5 and M6 straps, supply pins on the M6 straps,
# and M5 straps across the macros down to their M4 rails
source flow/common/load.tcl
load_design $::env(RESULTS_DIR)/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M5 straps: the first and last pair 90 nm inside the rows, which end at the core's
# west edge and at the macros' halo, and at most PDN_M5_PITCH apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set east [expr {double([[$block getCoreArea] xMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set east [expr {min($east, double([[$inst getBBox] xMin]) / $dbu - $::env(MACRO_HALO))}]
  }
}
set m5_inset 0.09
set m5_span [expr {$east - $west - 2 * $m5_inset - (2 * 0.12 + 0.072)}]
set m5_pitch [expr {floor($m5_span / ceil($m5_span / $::env(PDN_M5_PITCH)) * 1000) / 1000}]
puts [format "M5 straps: pitch %.3f um from %.3f um" $m5_pitch [expr {$west + $m5_inset}]]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $m5_pitch -offset $m5_inset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
# Two cuts a level in the rails' via stacks: three widened each M3 landing, and
# global route overflowed on M3 at the 4.8 um pitch.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
# The macros' rails are on M4 under a full M1 to M4 blockage, so denser M5 straps
# land on those rails and meet the core's M6 straps.
set macro_pitch $::env(PDN_MACRO_STRAP_PITCH)
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_pitch -offset [expr {$macro_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

check_macros
check_supplies
save_stage 3_pdn
report_stage 3_pdn
