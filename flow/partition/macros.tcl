# Slot store macros: one column on the east edge, in R0 so their pins face west into the logic
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
# counter and meter data, lookup data high, lookup data low, from south to north
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 3} {
  error "expected 3 slot store macros, found [llength $macros]"
}

set core [$block getCoreArea]
set gap [expr {round($::env(MACRO_GAP) * $dbu)}]
set row [expr {round($row_height * $dbu)}]
# Each macro starts on a row boundary, at least the gap above the one below.
proc row_ceiling {length row} {
  expr {($length + $row - 1) / $row * $row}
}
set column_height 0
foreach macro $macros {
  if {$column_height} {
    set column_height [row_ceiling [expr {$column_height + $gap}] $row]
  }
  incr column_height [[$macro getMaster] getHeight]
}

if {$column_height + 2 * $::env(MACRO_HALO) * $dbu > [$core dy]} {
  error "the macro column is taller than the core"
}

# The router reaches a macro's M4 pins only on M4 tracks, so each macro moves up
# to the first row boundary where its first signal pin lies on one.
proc on_track {block master y row} {
  set tech [[$block getDataBase] getTech]
  set grid [$block findTrackGrid [$tech findLayer M4]]
  set tracks [$grid getGridY]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach box [[lindex [$mterm getMPins] 0] getGeometry] {
      if {[[$box getTechLayer] getName] eq "M4"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set step 0} {$step < $pitch} {incr step} {
          if {($y + $centre - $first) % $pitch == 0} {
            return $y
          }
          incr y $row
        }
        error "no row boundary puts [$master getName]'s pins on M4 tracks"
      }
    }
  }
  error "[$master getName] has no M4 signal pin"
}

# The router reaches those pins by vias from M5 tracks. With the first M5 track
# 8 nm inside a macro's west edge, it left 778 markers along that edge; at 14 nm
# inside (the via's M4 clear of the macro's M4 blockage) it routed clean.
set m5_inset 14
proc west_edge {block x inset} {
  set tech [[$block getDataBase] getTech]
  set grid [$block findTrackGrid [$tech findLayer M5]]
  set tracks [$grid getGridX]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  expr {$x - (($x + $inset - $first) % $pitch + $pitch) % $pitch}
}

# The column is centred in height and as near the core's east edge as the
# tracks allow. The gap between macros is narrower than their halo, so no rows
# stay between them.
set y [expr {[$core yMin] + ([$core dy] - $column_height) / 2 / $row * $row}]
foreach macro $macros {
  set master [$macro getMaster]
  set y [on_track $block $master $y $row]
  set x [west_edge $block [expr {[$core xMax] - [$master getWidth]}] $m5_inset]
  $macro setOrient R0
  $macro setLocation $x $y
  $macro setPlacementStatus FIRM
  puts [format "macro %s at %.3f %.3f" [$macro getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set y [expr {[$core yMin] + [row_ceiling [expr {$y - [$core yMin] + [$master getHeight] + $gap}] $row]}]
}

# Halos as placement blockages, so that global placement keeps cells out of them too
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
}
