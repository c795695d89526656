source flow/common/checks.tcl

# Open a netlist or a stage's database with the slow-corner views and the flow's constraints
proc load_design {source} {
  set from_netlist [string match *.v $source]
  if {$from_netlist} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
  } else {
    read_db $source
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  if {$from_netlist} {
    read_verilog $source
    link_design $::env(DESIGN_NAME)
  }

  # The flow's variant of the functional constraints leaves the test pins free.
  set ::sdc_mode flow
  read_constraints $::env(SDC_FILE)

  # Wire estimates; clock wires go on M5
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
}

# Save a stage's database, and a DEF for the open viewers and the early sign-off
proc save_stage {name {def 0}} {
  write_db $::env(RESULTS_DIR)/$name.odb
  if {$def} {
    write_def $::env(RESULTS_DIR)/$name.def
  }
}

# Slack, cell counts and utilization at the slow corner
proc report_stage {stage} {
  set file $::env(REPORTS_DIR)/$stage.rpt
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create logic 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 port_buffers 0 taps 0 macros 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^(input|output)\d+$} [$inst getName]] && [string match BUF* $name]} {
      dict incr counts port_buffers
      set cell_area [expr {$cell_area + $area}]
      continue
    }
    switch -glob $name {
      TAPCELL* { dict incr counts taps; continue }
      SDF* { dict incr counts scan_flops }
      DFF* { dict incr counts flops }
      ICG* { dict incr counts clock_gates }
      BUF* - HB* { dict incr counts buffers }
      default { dict incr counts logic }
    }
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

  set out [open $file w]
  puts $out "stage $stage"
  puts $out [format "core %.2f x %.2f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  puts $out [format "cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" $cell_area $macro_area $utilization]
  dict for {kind count} $counts {
    puts $out "cells $kind $count"
  }
  puts $out "setup wns [format %.1f [worst_slack -max]] tns [format %.1f [total_negative_slack -max]]"
  puts $out "hold wns [format %.1f [worst_slack -min]] tns [format %.1f [total_negative_slack -min]]"
  close $out
  puts [read [open $file]]
}
