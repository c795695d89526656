# A deliberately broken copy of a placed partition, for the floorplan check's
# self-test: the first macro turned to R180 and the clock pin moved to the
# south edge. Reads CHECK_DB, writes BROKEN_DB.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    puts "broken: [$inst getName] in R180"
    break
  }
}
set die [$block getDieArea]
set bterm [$block findBTerm clk]
set old [lindex [$bterm getBPins] 0]
set box [lindex [$old getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set height [$box getDY]
odb::dbBPin_destroy $old
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
$pin setPlacementStatus PLACED
puts "broken: clk on the south edge"
write_db $::env(BROKEN_DB)
