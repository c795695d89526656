# View hooks: the place-and-route tool's own options for the hand-off views
# (flow/views), behind plain procedures.

# Netlist linked from Liberty alone, for timing. laypnr's -no_black_boxes
# makes link_design return 0, and link nothing, where a cell has no timing
# view; without it such a cell would become an empty box.
proc link_timing_netlist {top} {
  if {![link_design -no_black_boxes $top]} {
    error "$top does not link: a cell of the netlist has no timing view"
  }
}

# A Liberty view read beside an earlier corner's view of the same cell: the
# text that the timer prints, without its note of that cell read before
proc read_view_liberty {file} {
  set text [printed_by [list read_liberty $file]]
  regsub -all -line {^\[WARNING STA-9719\] .*$} $text "" text
  string trim $text
}
