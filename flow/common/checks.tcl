# Stage checks; each stops the stage with an error

# Text that a command prints, caught in a scratch file of the reports folder
proc printed_by {command} {
  set file $::env(REPORTS_DIR)/printed_[pid].txt
  tee -quiet -file $file $command
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  # the tool's own notes of the files it reads and writes
  set kept {}
  foreach line [split $text "\n"] {
    if {![regexp {^(read|wrote) \S+ .*generated-by:} $line]} {
      lappend kept $line
    }
  }
  return [string trim [join $kept "\n"]]
}

# Constraints, read so that any warning stops the stage: a name that matches
# nothing only warns in the timer, and would leave its budget out.
proc read_constraints {file} {
  set text [printed_by [list read_sdc $file]]
  if {$text ne ""} {
    puts $text
    error "the constraints in $file warn (a name that matches nothing, or a command that does nothing)"
  }
}

# Every endpoint timed, every register clocked, no loop
proc check_constraints {} {
  set text [printed_by {check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks -no_output_delay}]
  if {$text ne ""} {
    puts $text
    error "the constraints leave gaps"
  }
  puts "check constraints: every endpoint constrained"
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, on the
# rows' pitch, and apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set row_height [[$row getSite] getHeight]
  set row_y [lindex [$row getOrigin] 1]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {([$box yMin] - $row_y) % $row_height} {
      lappend faults "$name is off the rows' pitch"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] == 0} {
    lappend faults "no macro found"
  }
  if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
  }
  puts "check macros: [llength $boxes] placed legally"
}

# Every supply pin of every instance on a supply net of its kind
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
      } elseif {[$net getSigType] ne $kind || ![$net isSpecial]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply pins off their nets, such as [join [lrange $faults 0 4] {; }]"
  }
  puts "check supplies: $pins supply pins connected"
}

# Global route by the given command; returns the overflow that its final
# congestion table gives, and fails where there is no such table
proc routed_overflow {command} {
  set text [printed_by $command]
  puts $text
  set total ""
  foreach line [split $text "\n"] {
    regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> total
  }
  if {$total eq ""} {
    error "the global route printed no congestion table"
  }
  return $total
}

# Router markers on the routed design, counted from the checker's report
proc router_markers {file} {
  file delete $file
  check_route_rules $file
  if {![file exists $file]} {
    error "the router's check wrote no report at $file"
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
