# LVS netlist, LEF view and Liberty views of one level read back
source flow/common/checks.tcl
source tools/views.tcl
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
set design $::env(VIEWS_DESIGN)
set folder $::env(VIEWS_DIR)
read_verilog $folder/$design.lvs.v
link_design $design
set block [ord::get_db_block]
set ports [lsort [lmap term [$block getBTerms] {$term getName}]]
if {![llength $ports]} {
  error "the LVS netlist of $design has no ports"
}
puts "LVS netlist of $design: [llength [$block getInsts]] instances, [llength $ports] ports"

# LEF view
read_lef $folder/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  error "the LEF view has no block $design"
}
set pins {}
set signals {}
foreach term [$master getMTerms] {
  lappend pins [$term getName]
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend signals [$term getName]
  }
}
set pins [lsort $pins]
set signals [lsort $signals]
if {$pins ne $ports} {
  error "the LEF view's pins and the netlist's ports differ"
}
set dbu [$block getDbUnitsPerMicron]
puts "LEF view of $design: [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um,\
  [llength $pins] pins, [expr {[llength $pins] - [llength $signals]}] of them supplies"

# Liberty views, one per corner, with the LEF view's signal pins
foreach corner $::env(VIEWS_CORNERS) {
  set text [read_view_liberty $folder/${design}_$corner.lib]
  if {$text ne ""} {
    puts $text
    error "the Liberty view at $corner reads with warnings"
  }
  if {[get_lib_cells -quiet ${design}_$corner/$design] eq ""} {
    error "the Liberty view at $corner has no cell $design in a library ${design}_$corner"
  }
  set names [lsort [lmap pin [get_lib_pins ${design}_$corner/$design/*] {get_name $pin}]]
  if {$names ne $signals} {
    error "the Liberty view at $corner and the LEF view's signal pins differ"
  }
  puts "Liberty view of $design at $corner: [llength $names] pins, as in the LEF view"
}
