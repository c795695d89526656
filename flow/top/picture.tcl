# Pictures of a stage: TOP_PICTURE_DEF in, TOP_PICTURE_PREFIX*.png out

foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_PICTURE_DEF)
set prefix [file normalize $::env(TOP_PICTURE_PREFIX)]

# Show only the given layers
proc picture {name layers args} {
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
        lappend args -display_option [list Layers/$layer [expr {$layer in $layers}]]
    }
    save_image {*}$args $::prefix$name.png
}

picture die {M7} -resolution 0.4
# The routed top as a whole, signal layers only: partitions, spine, strip
picture routed {M2 M3 M4 M5 M6 M7} -resolution 0.5
picture mesh {M8 M9} -resolution 0.4
picture strip {M1 M2 M3 M5 M7 V1 V2 V3 V4 V5 V6} -area {0 0 20 8} -resolution 0.01

# Placement and estimated congestion
picture density {} -resolution 0.4 -display_option {{Heat Maps/Placement Density} true}
picture congestion {} -resolution 0.4 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true}
