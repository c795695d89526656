# Verilog netlist of a top-level layout for the timer: the DEF read against
# the kit's LEF views and the partition's abstract, physical-only cells left out
foreach lef $::env(STA_NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(STA_NETLIST_DEF)

# Fill, decap and tap cells have no signal pin and no timing view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(STA_NETLIST_OUT)
puts "netlist [llength [[ord::get_db_block] getInsts]] instances, without the masters $physical"
