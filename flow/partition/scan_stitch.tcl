# Scan stitching by location
# The scan flops are cut into exactly SCAN_SEGMENTS segments of at most
# SCAN_SEGMENT_MAX flops, in strips from west to east. Each segment runs south
# along the west half of its strip and back north along the east half, from
# scan_in[c] to scan_out[c] on the north edge. Each segment's SE pins hang on a
# buffer of their own, fed from scan_en.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set segments $::env(SCAN_SEGMENTS)
set segment_max $::env(SCAN_SEGMENT_MAX)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] {*}[centre $inst]]
  }
}
set count [llength $flops]
if {$count > $segments * $segment_max} {
  error "$count scan flops do not fit $segments segments of $segment_max"
}
set flops [lsort -integer -index 1 $flops]

# A segment must not end on the first stage of a synchronizer.
proc first_stage {name} {
  expr {[string match *sync*stage1* $name]}
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set start 0
for {set segment 0} {$segment < $segments} {incr segment} {
  set end [expr {($segment + 1) * $count / $segments}]
  set strip [lrange $flops $start [expr {$end - 1}]]
  set start $end

  # South along the west half, north along the east half; falling-edge flops lead.
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $strip $half end]]
  set order {}
  set late {}
  foreach flop [concat $west $east] {
    set name [lindex $flop 0]
    if {[string match SDFL* [[[$block findInst $name] getMaster] getName]]} {
      lappend order $name
    } else {
      lappend late $name
    }
  }
  set order [concat $order $late]
  if {[first_stage [lindex $order end]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  # Chain: scan_in -> SI ... QN -> SI ... QN -> scan_out
  set scan_in [$block findBTerm "scan_in\[$segment\]"]
  set scan_out [$block findBTerm "scan_out\[$segment\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$segment\]"]
    $scan_in connect $previous
  }
  set x 0
  set y 0
  set enable [odb::dbNet_create $block "scan_enable_$segment"]
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable
    set previous [net_of $block [$inst findITerm QN] "${name}_scan_q"]
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }

  # The scan output leaves its tie cell for the last flop's output.
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }

  # Scan enable buffer at the segment's centre
  set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_$segment"]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $enable
  set length [llength $order]
  $buffer setLocation [expr {$x / $length}] [expr {$y / $length}]
  $buffer setPlacementStatus PLACED

  puts $report "segment $segment flops $length first [lindex $order 0] last [lindex $order end]"
}
close $report
global_connect
puts "scan stitch: $count flops in $segments segments"
