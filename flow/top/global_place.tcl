source $::env(TOP_FLOW)/load.tcl

set_wire_rc -clock -layer M5
set_dont_use $::env(TOP_DONT_USE)
# Signals from M2, as in the partition: M1 holds the cells' pins and rails, and
# wires on it left V0 narrower than M1 across two vias (V0.M1.AUX.3)
set_routing_layers -signal M2-M7

# Below the spine the rows keep only the context buffers: the placer would
# otherwise spill crossbar logic down the channels, far from its wires. The
# soft blockage binds the global placement alone, so repair buffers can still
# go there.
set spine_bottom 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eap_partition"} {
        set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax])}]
    }
}
create_blockage -soft -region [list 0 0 [microns [[$block getDieArea] xMax]] [microns $spine_bottom]]

# The first rows of the spine lie over the partitions' north pins, and the
# crossbar's pipeline registers gather there. At the spine's own density
# detailed routing left shorts on M2 and M4 in the pin fields of partitions 2
# and 5 that no round of routing could clear, so these rows are held at a
# lower density in global placement.
set pin_field [create_blockage -max_density $::env(TOP_PIN_FIELD_DENSITY) -region [list 0 [microns $spine_bottom] \
    [microns [[$block getDieArea] xMax]] [expr {[microns $spine_bottom] + $::env(TOP_PIN_FIELD_BAND)}]]]

# Clock muxes, lockup latches and BIST flops where the clock plan puts them:
# group g's mux in the spine above partitions 2g and 2g+1, the top's own mux
# at mid-spine under the clock entry, the register clock's mux at the west
# end, the lockup latches from partition 2g+1 to 2g+2 above the channel
# between them, each group's BIST status flops above its partitions, and
# the BIST start and output status flops at mid-spine. They are
# legalized and held before the logic is placed around them.
set partitions [lmap entry [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "eap_partition"} continue
    list [$inst getName] $inst
}]] { lindex $entry 1 }]
proc channel_east_of {index} {
    set west [[lindex $::partitions $index] getBBox]
    set east [[lindex $::partitions [expr {$index + 1}]] getBBox]
    expr {([$west xMax] + [$east xMin]) / 2}
}

# Cells already held, by row bottom, as {x_min x_max}
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Puts a cell on the row at y, on the first free sites from x eastwards
proc hold_at {inst x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            break
        }
    }
    set site [$row getSpacing]
    set bottom [$box yMin]
    set width [[$inst getMaster] getWidth]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [expr {[dict exists $::occupied $bottom] ? [dict get $::occupied $bottom] : {}}] {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set x [expr {[$box xMin] + (($high - [$box xMin] + $site - 1) / $site) * $site}]
                set moved 1
            }
        }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $bottom
    $inst setPlacementStatus FIRM
    dict lappend ::occupied $bottom [list $x [expr {$x + $width}]]
}

set held 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_test_control\.g_group\[(\d)\]\.u_clock_mux\.} $name -> group]} {
        set x [channel_east_of [expr {2 * $group}]]
        set y [expr {$spine_bottom + [units 3.0]}]
    } elseif {[regexp {^u_test_control\.u_core_clock_mux\.} $name]} {
        set x [channel_east_of 3]
        set y [expr {$spine_bottom + [units 50.0]}]
    } elseif {[regexp {^u_test_control\.group_mbist_(done|fail)\[(\d)\]\$} $name -> kind group]} {
        # a group's BIST status flops above its two partitions
        set x [channel_east_of [expr {2 * $group}]]
        set y [expr {$spine_bottom + [units 6.0]}]
    } elseif {[regexp {^u_test_control\.(mbist_done|mbist_fail|u_start_sync\.stage[12])\$} $name]} {
        # BIST start and status flops beside the top's mux: the start fans
        # out to all eight partitions and the status gathers from all eight
        set x [expr {[channel_east_of 3] + [units 2.0]}]
        set y [expr {$spine_bottom + [units 45.0]}]
    } elseif {[regexp {^u_test_control\.u_reg_clock_mux\.} $name]} {
        set x [units 5.0]
        set y [expr {$spine_bottom + [units 50.0]}]
    } elseif {[regexp {^u_test_control\.g_chain\[(\d+)\]\.g_crossing\[(\d)\]\.u_lockup_latch\.} $name -> chain group]} {
        set x [channel_east_of [expr {2 * $group + 1}]]
        set y [expr {$spine_bottom + [units [expr {1.0 + 0.27 * $chain}]]}]
    } else {
        continue
    }
    hold_at $inst $x $y
    incr held
}
if {$held != 5 * 2 + 2 + 60 + 4 + 8} {
    error "found $held clock muxes, inverters, lockup latches and BIST flops, expected 84"
}

# First placement: nets weighted by timing, the netlist left as it is. Its
# buffering would price every wire at the platform's one signal value, before
# the long wires have their layers.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(TOP_PLACE_DENSITY) {*}$::env(TOP_GPL_OPTIONS)

source $::env(TOP_FLOW)/scan_stitch.tcl

# Long wires (specification, Long wires): every signal net that spans
# TOP_LONG_NET_UM or more (half perimeter of its pins) after the first
# placement is estimated, buffered and routed on the layers of its class:
# by the partition pin that it meets (TOP_LONG_WIRE_PINS, pattern:layers), or
# by the port that it meets through the port's buffer (TOP_LONG_WIRE_PORTS);
# the rest on TOP_LONG_NET_LAYERS. Nets of more loads than the fanout limit
# are left to repair's trees. Buffers that repair puts on these nets pass
# the layers on to the nets behind them, and the database keeps them for the
# later stages. rst_n has its own line of repeaters (reset_tree.tcl).
proc long_wire_class {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "eap_partition"} continue
    set pin [[$iterm getMTerm] getName]
    foreach entry $::env(TOP_LONG_WIRE_PINS) {
      lassign [split $entry :] pattern layers
      if {[string match $pattern $pin]} {
        return [list $pattern $layers]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || $other_net eq $net} continue
      foreach bterm [$other_net getBTerms] {
        foreach entry $::env(TOP_LONG_WIRE_PORTS) {
          lassign [split $entry :] pattern layers
          if {[string match $pattern [$bterm getName]]} {
            return [list $pattern $layers]
          }
        }
      }
    }
  }
  return [list other $::env(TOP_LONG_NET_LAYERS)]
}
proc plan_long_wires {} {
  set classes [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set box [$net getTermBBox]
    if {$box eq "NULL"} continue
    set span [microns [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]]
    if {$span < $::env(TOP_LONG_NET_UM)} continue
    # a net of more loads than the fanout limit becomes a tree, whose leaves
    # would take its layers too
    if {[llength [$net getITerms]] > $::env(TOP_MAX_FANOUT)} continue
    lassign [long_wire_class $net] class layers
    dict lappend classes [list $class $layers] [$net getName]
  }
  dict for {key names} $classes {
    lassign $key class layers
    keep_nets_on_layers $layers [get_nets $names]
    puts [format "long wires: %-16s %5d nets on %s" $class [llength $names] $layers]
  }
}
source tools/layout.tcl
plan_long_wires
source $::env(TOP_FLOW)/reset_tree.tcl
source $::env(TOP_FLOW)/scan_trunk.tcl

# Place the stitched design again from where it stands. The placer's own
# buffering, in two rounds, left chains of buffers a few microns apart on the
# long wires; the placement stage buffers once, on the planned layers.
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $::env(TOP_PLACE_DENSITY)
# The band has done its work; the cells held in it would fail the placement check.
odb::dbBlockage_destroy $pin_field
detailed_placement
check_placement -verbose

save_stage 1
