# Flat timing of one mode at one corner across the hierarchy, set up by scripts/sta/sta.mk.
# It stops only on what can't be read, linked or timed; scripts/sta/judge.py gives the verdict.

proc setting {name args} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {[llength $args]} {
    return [lindex $args 0]
  }
  stop "$name is not set"
}

proc stop {message} {
  puts "flat-timing ERROR $message"
  exit 1
}

proc elapsed {} {
  expr {[clock seconds] - $::flat::start}
}

# Inputs are noted as they are read; one that changes before the end spoils the session.
namespace eval ::flat {
  variable inputs {}
}
proc need_file {file} {
  if {![file readable $file]} {
    stop "$file can't be read"
  }
  dict set ::flat::inputs $file [file mtime $file]
  return $file
}

# Slack of a path in ps
proc path_ps {path} {
  expr {[$path slack] * 1e12}
}

# Startpoint of a path: the launching register's output or an input port
proc path_start {path_end} {
  set start [[$path_end path] start_path]
  if {$start eq "NULL" || $start eq ""} {
    error "a path to [get_full_name [$path_end pin]] has no startpoint"
  }
  $start pin
}

proc ps {value} {
  format %.1f $value
}

# The level instance that holds a pin or an instance, or the top module
proc level_of {name} {
  foreach level $::flat::levels {
    if {[string match $level/* $name]} {
      return $level
    }
  }
  return $::flat::top
}

proc out {line} {
  puts $::flat::report $line
  puts $line
}

set ::flat::start [clock seconds]
set ::flat::top [setting STA_TOP]
set ::flat::mode [setting STA_MODE]
set ::flat::corner [setting STA_CORNER]
set ::flat::check [setting STA_CHECK]
set ::flat::side [dict get {setup max hold min} $::flat::check]
set ::flat::levels [setting STA_LEVELS {}]
set ::flat::report_file [setting STA_REPORT]
file mkdir [file dirname $::flat::report_file]
set ::flat::report [open $::flat::report_file.part w]
out "flat-timing mode $::flat::mode corner $::flat::corner check $::flat::check top $::flat::top"

# Libraries of this corner alone
foreach lib [setting STA_LIBS] {
  read_liberty [need_file $lib]
}
out "step liberty [llength [setting STA_LIBS]] files, [elapsed] s"

# Netlists, lower levels first; a cell without a view stops the link
foreach netlist [setting STA_NETLISTS] {
  read_verilog [need_file $netlist]
  out "input netlist $netlist"
}
if {![link_design -no_black_boxes $::flat::top]} {
  stop "the design $::flat::top does not link"
}
set leaf_count [llength [get_cells -hierarchical * -filter "is_hierarchical == 0"]]
out "step link $leaf_count leaf instances, [elapsed] s"

# Parasitics: the top's for its own nets, each partition copy's under its instance
foreach {instance spef} [setting STA_SPEF] {
  need_file $spef
  if {$instance eq "."} {
    read_spef $spef
  } else {
    if {[llength [get_cells -quiet $instance]] != 1} {
      stop "no instance $instance for $spef"
    }
    read_spef -path $instance $spef
  }
  out "input spef $instance $spef"
}
out "step parasitics [elapsed] s"

# Every driver must have its wires annotated. A driver whose net reaches no
# load has nothing to annotate. Where STA_UNANNOTATED names the top (its
# placed netlist, which has no parasitics), the top's own drivers and the
# nets that cross into a partition may stand with the partition's part alone.
set unannotated_ok [setting STA_UNANNOTATED none]
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set counts {}
set missing {}
set idle 0
set allowed 0
set section ""
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counts $section $count
    continue
  }
  if {$line eq ""} {
    continue
  }
  if {$section eq ""} {
    lappend missing "unread line: $line"
    continue
  }
  set pin [get_pins -quiet $line]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $line]]} {
    set net [get_nets -quiet $line]
  } else {
    lappend missing "unread line: $line"
    continue
  }
  set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  set level [level_of $line]
  set crossing [expr {$level ne $::flat::top && [llength [get_pins -quiet [get_full_name $net]]]}]
  if {$others <= 0 && $section eq "unannotated"} {
    incr idle
  } elseif {$unannotated_ok eq "top" && ($level eq $::flat::top || $crossing)} {
    incr allowed
  } else {
    lappend missing "$section $line"
  }
}
if {[dict size $counts] != 2} {
  stop "the annotation report lacks its summary lines"
}
out "annotation unannotated [dict get $counts unannotated], partially [dict get $counts {partially unannotated}],\
  without loads $idle, let pass at the top $allowed, missing [llength $missing]"
if {[llength $missing]} {
  foreach line [lrange $missing 0 19] {
    puts "unannotated $line"
  }
  stop "[llength $missing] drivers have no parasitics, first: [lindex $missing 0]"
}

# The block's port budgets count from its own registers' mean clock arrival,
# as the top's sign-off counts them, where each partition is a timing view
# with no register; the partitions' registers stand behind their own port
# budgets. The constraints ask this proc for the reference register when a
# flat session defines it, and the sign-off command's at_mean_arrival
# otherwise, which over the flat netlist would take every partition's
# registers into the mean. The register nearest the mean of the registers
# outside the lower levels is taken.
proc flat_port_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    stop "$clock reaches no register through a built tree"
  }
  set times {}
  set own {}
  dict for {pin corners} $pins {
    if {[level_of [get_full_name $pin]] eq $::flat::top} {
      dict set own $pin $corners
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
  }
  if {![dict size $own]} {
    # As in the top's sign-off, where such a clock reaches no register: the
    # budgets count from the clock's edge at the port
    out "reference $name none: the clock reaches no register of $::flat::top ([dict size $pins] below it)"
    return [list -clock $name]
  }
  set own_means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $own_means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    stop "$clock reaches every register of $::flat::top inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  dict for {corner mean} $own_means {
    out "reference $name $corner $label: [ps [expr {$off * 1e12}]] ps from the mean of [dict size $own] registers of\
      $::flat::top ([ps [expr {$mean * 1e12}]] ps); all [dict size $pins] registers' mean [ps [expr {[dict get $means $corner] * 1e12}]] ps"
  }
  return [list -clock $name -reference_pin $pin]
}

# Constraints of the mode, with the tree built: port budgets count from the
# registers' mean clock arrival, which the constraints measure themselves.
set ::clock_tree_built 1
read_sdc [need_file [setting STA_SDC]]
out "input sdc [setting STA_SDC]"
if {[setting STA_EXTRA_SDC none] ne "none"} {
  read_sdc [need_file [setting STA_EXTRA_SDC]]
  out "input sdc [setting STA_EXTRA_SDC] (self-test)"
}
set_propagated_clock [all_clocks]
out "clocks [join [lsort [lmap clock [all_clocks] {get_name $clock}]] { }]"

# Worst slack and the paths behind it
set worst [worst_slack -$::flat::side]
if {$worst eq "" || abs($worst) > 1e20} {
  stop "no $::flat::check path is timed"
}
set worst_ps [expr {[sta::time_ui_sta $worst] * 1e12}]
set violators [llength [find_timing_paths -path_delay $::flat::side -group_path_count 1000000 -endpoint_path_count 1 -slack_max -1e-15]]
set worst_path [lindex [find_timing_paths -path_delay $::flat::side -group_path_count 1 -sort_by_slack] 0]
out "worst $::flat::check [ps $worst_ps] ps at [get_full_name [$worst_path pin]] ([level_of [get_full_name [$worst_path pin]]])"
out "violating endpoints $violators"
out "step timing [elapsed] s"
set ::flat::paths_file [file rootname $::flat::report_file]_paths.rpt
report_checks -path_delay $::flat::side -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $::flat::paths_file

# Paths across a level boundary. Every path through a leaf pin on the far
# side of a boundary net crosses that boundary, so the pin's slack is the
# worst slack of the paths that cross there: the loads inside a level of
# each of its inputs, and the loads outside it of each of its outputs. For a
# single level, its ports stand for the boundary. Filtering the search by
# thousands of -through pins at once takes hours, so only the worst pins get
# a path of their own.
proc far_pins {} {
  set pins {}
  if {[llength $::flat::levels]} {
    foreach level $::flat::levels {
      foreach boundary [get_pins $level/*] {
        if {[get_property $boundary direction] eq "input"} {
          set net [get_nets -quiet [get_full_name $boundary]]
        } else {
          set net [get_nets -quiet -of_objects $boundary]
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
          if {![get_property $pin is_hierarchical] && ![sta::is_clock $pin] && [level_of [get_full_name $pin]] ne \
              [expr {[get_property $boundary direction] eq "input" ? $::flat::top : $level}]} {
            lappend pins $pin
          }
        }
      }
    }
  } else {
    foreach port [all_inputs -no_clocks] {
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
          lappend pins $pin
        }
      }
    }
    set pins [concat $pins [all_outputs]]
  }
  return $pins
}
set ranked {}
set far [far_pins]
foreach pin $far {
  set slack [get_property $pin slack_$::flat::side]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    lappend ranked [list [expr {[sta::time_ui_sta $slack] * 1e12}] $pin]
  }
}
if {![llength $ranked]} {
  stop "no $::flat::check path crosses a level boundary ([llength $far] boundary loads)"
}
out "boundary loads [llength $far], timed [llength $ranked]"
set seen {}
set rank 0
foreach entry [lsort -real -index 0 $ranked] {
  lassign $entry slack pin
  set path [lindex [find_timing_paths -path_delay $::flat::side -through $pin -group_path_count 1] 0]
  if {$path eq ""} {
    stop "no $::flat::check path through [get_full_name $pin], whose slack is [ps $slack] ps"
  }
  set end [get_full_name [$path pin]]
  set begin [get_full_name [path_start $path]]
  if {[dict exists $seen "$begin $end"]} {
    continue
  }
  dict set seen "$begin $end" 1
  incr rank
  out "crossing $rank [ps [path_ps $path]] ps from $begin ([level_of $begin]) to $end ([level_of $end])"
  if {$rank <= 3} {
    report_checks -path_delay $::flat::side -through $pin -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 >> $::flat::paths_file
  }
  if {$rank == 10} {
    break
  }
}
out "step crossing [elapsed] s"

# Group boundaries in shift mode: partition 2g+1 into the lockup latches of
# crossing g, and the latches into partition 2g+2
if {[setting STA_BOUNDARIES 0]} {
  set all_latches {}
  foreach cell [get_cells *lockup_latch*] {
    set name [get_full_name $cell]
    if {[regexp {^u_test_control\.g_chain\[(\d+)\]\.g_crossing\[(\d+)\]\.u_lockup_latch\.u_latch$} $name -> chain group]} {
      dict lappend all_latches $group $cell
    }
  }
  for {set group 0} {$group < 3} {incr group} {
    set from_level u_partition[expr {2 * $group + 1}]
    set to_level u_partition[expr {2 * $group + 2}]
    set latches [expr {[dict exists $all_latches $group] ? [dict get $all_latches $group] : {}}]
    foreach direction {into from} {
      set timed 0
      set strays {}
      set worst_line ""
      set worst_slack ""
      foreach latch $latches {
        set name [get_full_name $latch]
        if {$direction eq "into"} {
          set paths [find_timing_paths -path_delay min -to [get_pins $name/D] -group_path_count 1]
        } else {
          set paths [find_timing_paths -path_delay min -from $latch -group_path_count 1]
        }
        set path [lindex $paths 0]
        if {$path eq "" || [$path slack] > 1e20} {
          continue
        }
        incr timed
        set begin [get_full_name [path_start $path]]
        set end [get_full_name [$path pin]]
        set expected [expr {$direction eq "into" ? $from_level : $to_level}]
        set outer [expr {$direction eq "into" ? $begin : $end}]
        if {[level_of $outer] ne $expected} {
          lappend strays $outer
        }
        set slack [path_ps $path]
        if {$worst_slack eq "" || $slack < $worst_slack} {
          set worst_slack $slack
          set worst_line "from $begin to $end"
        }
      }
      if {$worst_slack eq ""} {
        out "boundary $group $direction latches [llength $latches] timed 0 elsewhere 0 worst none"
      } else {
        out "boundary $group $direction latches [llength $latches] timed $timed elsewhere [llength $strays] worst [ps $worst_slack] ps $worst_line"
      }
      foreach outer [lrange $strays 0 4] {
        out "boundary $group $direction elsewhere $outer"
      }
      if {$worst_slack ne ""} {
        if {$direction eq "into"} {
          report_checks -path_delay min -to [lmap latch $latches {get_pins [get_full_name $latch]/D}] \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::flat::paths_file
        } else {
          report_checks -path_delay min -from $latches -format full_clock_expanded -fields {slew cap fanout} \
            -digits 1 >> $::flat::paths_file
        }
      }
    }
  }
  out "step boundaries [elapsed] s"
}

dict for {file time} $::flat::inputs {
  if {![file exists $file] || [file mtime $file] != $time} {
    stop "$file changed while it was being timed"
  }
}
out "complete in [elapsed] s"
close $::flat::report
file rename -force $::flat::report_file.part $::flat::report_file
exit 0
