# Floorplan: outline from the scan netlist, macros, pins and taps
source flow/common/load.tcl
load_design $::env(RESULTS_DIR)/1_synth.v
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Area of the scan netlist
# Each DFFHQNx or DFFLQNx flop is counted at the size of its SDFHx or SDFLx twin,
# which the scan swap puts in.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    set master [$db findMaster SDF${edge}x${drive}_$suffix]
  }
  set area [master_area $master $dbu]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Port buffers: one on each port but the clock, as placement puts them in
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne "clk"} {
    incr ports
  }
}
set port_area [expr {$ports * [master_area [$db findMaster $::env(PORT_BUFFER_CELL)] $dbu]}]

# Core outline, 1:2 tall
# The scan netlist and the port buffers grow by the repair margin; cells and
# macros then fill the utilization target.
set margin [expr {1.0 + $::env(REPAIR_MARGIN) / 100.0}]
set core_area [expr {(($cell_area + $port_area) * $margin + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $::env(CORE_ASPECT) / $row_height) * $row_height}]
set core_space $::env(CORE_MARGIN)
puts [format "outline: scan netlist %.1f um2, %d port buffers %.1f um2, repair %.0f%%, macros %.1f um2, target %s%%; core %.2f x %.2f um = %.1f um2" \
  $cell_area $ports $port_area $::env(REPAIR_MARGIN) $macro_area $::env(CORE_UTILIZATION) $core_width $core_height [expr {$core_width * $core_height}]]
# The outline frozen with the RTL (DIE_OUTLINE, width and height in um) holds
# against the derivation above, which moves with each synthesis.
if {[info exists ::env(DIE_OUTLINE)] && $::env(DIE_OUTLINE) ne ""} {
  lassign $::env(DIE_OUTLINE) die_width die_height
  set core_width [expr {$die_width - 2 * $core_space}]
  set core_height [expr {$die_height - 2 * $core_space}]
  puts [format "outline: frozen die %.3f x %.3f um, core %.3f x %.3f um, %.1f%% of the core for the target's cells" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * (($cell_area + $port_area) * $margin + $macro_area) / ($core_width * $core_height)}]]
} else {
  set die_width [expr {$core_width + 2 * $core_space}]
  set die_height [expr {$core_height + 2 * $core_space}]
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$core_space + $core_width}] [expr {$core_space + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)

source flow/partition/macros.tcl
source flow/partition/pins.tcl

# Taps and end caps; rows are cut around the macros' halos
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

check_macros
save_stage 2_floorplan
report_stage 2_floorplan
