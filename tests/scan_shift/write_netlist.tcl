# Netlist of a placed or routed top for the scan shift simulation. Fill, tap
# and decap cells have no function and are left out.
read_db $::env(SCAN_SHIFT_DB)

set no_function {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}
        || [string match DECAP* [$master getName]]} {
      lappend no_function [$master getName]
    }
  }
}
puts "scan shift netlist: left out [llength $no_function] cell kinds without a function"

write_verilog -remove_cells $no_function $::env(SCAN_SHIFT_NETLIST)
