# Layout hooks: the place-and-route tool's own commands and options, behind
# plain procedures that the scripts under flow/ call. laypnr runs the flow;
# everything else there is OpenROAD's Tcl.

# Clock tree with a skew limit and a slew aim at the register clock pins
proc build_clock_tree {skew slew args} {
  clock_tree_synthesis -max_skew $skew -max_slew $slew {*}$args
}

# Extracted wires for the timer, by the platform's rules
proc extract_for_timing {rules} {
  set_extraction_rules_file $rules
  extract_parasitics -for_timing -ext_model_file $rules
}

# Repair on extracted wires: repair_routed_timing routes, extracts again and
# takes back rounds that end worse.
proc repair_on_extraction {rules setup_margin hold_margin hold_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -hold_args $hold_args
}

# Markers left by detailed routing, mended where they can be; returns those left
proc mend_route {} {
  finish_route
}

# Opens, dead ends and rings by metal alone; returns the fault count
proc wiring_faults {} {
  check_wiring
}

# The router's own check on the routed design, into a report; routes nothing
proc check_route_rules {file} {
  detailed_route -check_only -output_drc $file
}

# GDS of the design with the cells' layouts; cells that match empty_cells may
# have none
proc write_layout_gds {file technology cell_files empty_cells} {
  write_gds -tech $technology -cells $cell_files -allow_empty $empty_cells $file
}

# Instances at the ends of the paths from the given ports, and at the starts
# of the paths to them
proc fanout_end_cells {ports} {
  get_fanout -from $ports -endpoints_only -only_cells
}
proc fanin_start_cells {ports} {
  get_fanin -to $ports -startpoints_only -only_cells
}

# Standing clock trees evened out on the wires as they now are
proc even_clock_trees {skew} {
  repair_clock_tree -max_skew $skew
}

# Nets kept to a range of routing layers by the routers and repairs
proc keep_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# The timer's note that a mode's case analysis ties pins of a hardened
# block's timing view, whose gates it cannot see, left unprinted
proc quiet_tied_view_pins {} {
  suppress_message STA 3793
}

# The router's repair buffers no net against crosstalk: no limit of the
# specification or check of the sign-off asks for it, and at the top's global
# route it put a buffer on 21,000 nets into or over the partitions.
proc leave_crosstalk_alone {} {
  set_signoff_parts -noise_cures 0
}
