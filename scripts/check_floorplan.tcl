# Floorplan and scan rules, held to a placed partition database (CHECK_DB) and the
# layout settings in the environment. Prints one line per rule; any failed rule,
# missing setting or error stops the script with an error.
set failed {}
proc verdict {rule ok detail} {
  global failed
  if {$ok} {
    puts "check $rule pass: $detail"
  } else {
    puts "check $rule FAIL: $detail"
    lappend failed $rule
  }
}
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setting $name is missing"
  }
  return $::env($name)
}

if {[string match *.def [setting CHECK_DB]]} {
  read_lef [setting TECH_LEF]
  foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  read_def [setting CHECK_DB]
} else {
  read_db [setting CHECK_DB]
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Instances by kind
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

# Utilization at placement: cells without fill and taps, plus macros, over the core
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign [setting PLACE_UTILIZATION_BAND] low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% (band %s%% to %s%%), core %s x %s um" $utilization $low $high [um [$core dx]] [um [$core dy]]]

# Outline: core height over width
set aspect [expr {double([$core dy]) / [$core dx]}]
set aspect_target [setting CORE_ASPECT]
verdict outline [expr {abs($aspect - $aspect_target) <= 0.02 * $aspect_target}] \
  [format "core height over width %.3f (target %s)" $aspect $aspect_target]

# Macros: R0, one column, at the core's east edge. The placement moves them
# west by less than one M5 track pitch, to put their pins in reach of a track.
set faults {}
set column {}
set m5_tracks [[$block findTrackGrid [[[$block getDataBase] getTech] findLayer M5]] getGridX]
set m5_pitch [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getOrient] ne "R0"} {
    lappend faults "[$macro getName] in [$macro getOrient]"
  }
  if {[$box xMax] > [$core xMax] || [$core xMax] - [$box xMax] >= $m5_pitch} {
    lappend faults "[$macro getName] ends at x [um [$box xMax]], the core at [um [$core xMax]]"
  }
  lappend column [$box xMin]
}
if {[llength [lsort -unique $column]] > 1} {
  lappend faults "macros start at x [lsort -unique $column]"
}
if {[llength $macros] != [setting MACRO_COUNT]} {
  lappend faults "[llength $macros] macros, [setting MACRO_COUNT] expected"
}
verdict macros [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults {; }] : "[llength $macros] in R0, one column on the east edge"}]

# Halos: no row and no cell within MACRO_HALO of a macro
set halo [expr {round([setting MACRO_HALO] * $dbu)}]
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [$macro getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc inside_keepout {box} {
  foreach keepout $::keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      return $name
    }
  }
  return ""
}
set faults {}
foreach row [$block getRows] {
  set name [inside_keepout [$row getBBox]]
  if {$name ne ""} {
    lappend faults "row [$row getName] within the halo of $name"
  }
}
foreach inst $cells {
  set name [inside_keepout [$inst getBBox]]
  if {$name ne ""} {
    lappend faults "[$inst getName] within the halo of $name"
  }
}
verdict halos [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, such as [join [lrange $faults 0 4] {; }]" : "rows and cells keep [setting MACRO_HALO] um from the macros"}]

# Pins: context ports on the south edge, every other port on the north edge
set faults {}
set sides [dict create south 0 north 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted [expr {[string match ctx_* $name] ? "south" : "north"}]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend faults "$name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      } else {
        set side elsewhere
      }
      if {$side ne $wanted} {
        lappend faults "$name on the $side edge"
      } else {
        dict incr sides $side
      }
    }
  }
}
verdict pins [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, such as [join [lrange $faults 0 4] {; }]" : "[dict get $sides south] south (context), [dict get $sides north] north"}]

# Routing layers: the settings and every pin and supply wire within them
set lowest [setting MIN_ROUTING_LAYER]
set highest [setting MAX_ROUTING_LAYER]
set faults {}
if {$lowest ne "M1" || $highest ne "M6"} {
  lappend faults "settings give $lowest to $highest"
}
set top_level [[$tech findLayer $highest] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend faults "supply wire of [$net getName] on [$layer getName]"
      }
    }
  }
}
verdict layers [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange [lsort -unique $faults] 0 4] {; }] : "$lowest to $highest, pins and grid within"}]

# Scan chains, traced through the database from scan_in[c] to scan_out[c]: from
# a port or a flop's QN, through port, repair and hold buffers and inverters, to exactly one
# scan flop's SI or to the scan output.
proc scan_successors {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend ports [$port getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  list $flops $ports
}
set faults {}
set lengths {}
set on_chain [dict create]
set segments [setting SCAN_SEGMENTS]
set segment_max [setting SCAN_SEGMENT_MAX]
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    lassign [scan_successors $net] next ports
    if {[llength $ports]} {
      set end [lindex $ports 0]
      if {[llength $ports] > 1 || [llength $next]} {
        lappend faults "chain $chain forks at net [$net getName]"
      }
      break
    }
    if {[llength $next] != 1} {
      lappend faults "chain $chain breaks after $length flops at net [$net getName] ([llength $next] scan inputs)"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $on_chain [$flop getName]]} {
      lappend faults "chain $chain meets [$flop getName] twice"
      break
    }
    dict set on_chain [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain ends at $end"
  }
  if {$end eq "" && $net eq "NULL"} {
    lappend faults "chain $chain ends open after $length flops"
  }
  if {$length > $segment_max} {
    lappend faults "chain $chain holds $length flops"
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend faults "[$inst getName] on no chain"
    }
  }
}
if {$chains != $segments} {
  lappend faults "$chains chains, $segments expected"
}
set sorted [lsort -integer $lengths]
verdict scan [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, such as [join [lrange $faults 0 4] {; }]" : "$chains chains of [lindex $sorted 0] to [lindex $sorted end] flops (at most $segment_max), $scan_flops scan flops all on a chain"}]

if {[llength $failed]} {
  error "floorplan check failed: [join $failed {, }]"
}
puts "floorplan check passed"
