# Pictures of a placed design: the power grid, the estimated routing demand,
# and cells, macros and pins alone. Runs in the viewer without its window.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

save_image -width 1600 $::env(PICTURE)_grid.png
save_image -width 1600 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $::env(PICTURE)_congestion.png

# The supply straps hide the cells, and the viewer draws them whatever its
# net controls say: this session drops them, and writes nothing back.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width 1600 $::env(PICTURE)_cells.png
