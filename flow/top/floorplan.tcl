source $::env(TOP_FLOW)/load.tcl

# Partition outline
set partition [[ord::get_db] findMaster eap_partition]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
# Partitions in the order of their names, u_partition0 first
set partitions [lmap entry [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "eap_partition"} continue
    list [$inst getName] $inst
}]] { lindex $entry 1 }]
if {[llength $partitions] != 8} {
    error "expected 8 partitions, found [llength $partitions]"
}

# Site and row
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set site_width [microns [[$buffer getSite] getWidth]]
set row_height [microns [[$buffer getSite] getHeight]]

# Partition columns step on 0.144 um, a common multiple of the M3 and M5
# track pitches, so that the partitions' pins stay on the top's tracks.
set column_grid 0.144
proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}
proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}
set channel 12.0
set edge 3.0
set step [snap_down [expr {$partition_width + $channel}] $column_grid]
set first_x [snap_up $edge $column_grid]

# Context buffer strip: one buffer for each south pin of a partition, sized
# for BUFx4 (the inputs' buffer) and filled to about 45% so that taps and
# legalization fit.
set context_pins 0
foreach term [$partition getMTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    if {[microns [[$term getBBox] yMax]] < 1.0} {
        incr context_pins
    }
}
set strip_fill 0.45
set strip_rows [expr {int(ceil($context_pins * [microns [$buffer getWidth]] / ($strip_fill * $step)))}]
set gap_rows 2

# The core stays one row inside the die at the south and north edges, so that
# the edge rails lie inside the die.
set partition_y [expr {(1 + $strip_rows + $gap_rows) * $row_height}]

# Die
set die_width [snap_up [expr {$first_x + 7 * $step + $partition_width + $edge}] $site_width]
set die_height [snap_up [expr {$partition_y + $partition_height + $::env(TOP_SPINE_HEIGHT)}] $row_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site asap7sc7p5t
source $::env(PLATFORM)/openRoad/make_tracks.tcl

puts "floorplan: partitions from west to east: [lmap inst $partitions { $inst getName }]"
puts [format "floorplan: die %.3f x %.3f um, strip %d rows, partitions at y %.3f, step %.3f, spine %.3f um" \
    $die_width $die_height $strip_rows $partition_y $step \
    [expr {$die_height - $partition_y - $partition_height}]]

# Partitions in one row, all R0
set index 0
foreach inst $partitions {
    set x [expr {$first_x + $index * $step}]
    $inst setOrient R0
    $inst setLocation [units $x] [units $partition_y]
    $inst setPlacementStatus FIRM
    incr index
}

# The top uses only M7 over the partitions. The pin bands at the south and
# north edges stay open on the pin layers.
set pin_bottom 0
set pin_top [$partition getHeight]
foreach term [$partition getMTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    foreach shape [[lindex [$term getMPins] 0] getGeometry] {
        if {[$shape yMax] < [$partition getHeight] / 2} {
            set pin_bottom [expr {max($pin_bottom, [$shape yMax])}]
        } else {
            set pin_top [expr {min($pin_top, [$shape yMin])}]
        }
    }
}
set band [units 0.2]
foreach inst $partitions {
    set box [$inst getBBox]
    foreach name {M1 M2 M3 M4 M5 M6} {
        set layer [$tech findLayer $name]
        if {$name in {M3 M5}} {
            set y0 [expr {[$box yMin] + $pin_bottom + $band}]
            set y1 [expr {[$box yMin] + $pin_top - $band}]
        } else {
            set y0 [$box yMin]
            set y1 [$box yMax]
        }
        odb::dbObstruction_create $block $layer [$box xMin] $y0 [$box xMax] $y1
    }
}

# Rows: cut around the partitions, a tap every 25 um or less in each piece
cut_rows -halo_width_x 1.0 -halo_width_y [expr {$gap_rows * $row_height}] -row_min_width 4.0
set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_step [units 25.0]
set count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set sites [$row getSiteCount]
    set spacing [$row getSpacing]
    set positions {}
    for {set x [$box xMin]} {$x < [$box xMax] - [$tap getWidth]} {incr x $tap_step} {
        lappend positions [expr {[$box xMin] + (($x - [$box xMin]) / $spacing) * $spacing}]
    }
    set last [expr {[$box xMax] - [$tap getWidth]}]
    if {$last - [lindex $positions end] > $tap_step / 2} {
        lappend positions $last
    }
    foreach x $positions {
        set inst [odb::dbInst_create $block $tap "tap_[incr count]"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
    }
}
puts "floorplan: $count taps in [llength [$block getRows]] rows"

save_stage
