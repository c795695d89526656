# Scan swap: every flop without an asynchronous control becomes its scan twin
# (DFFHQNx -> SDFHx, DFFLQNx -> SDFLx). ASAP7's scan flops have only QN, like the
# flops they replace, so data keeps its polarity; the chains will invert at each
# flop. Flops with an asynchronous reset have no twin and stay out of the chains.
source flow/common/load.tcl
load_design $::env(RESULTS_DIR)/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  incr swapped
}
global_connect
puts "scan swap: $swapped flops"

check_supplies
save_stage 3_scan
report_stage 3_scan
