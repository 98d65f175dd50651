read_db $::env(IMAGE_ODB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if {[info exists ::env(IMAGE_LAYERS)]} {
    # ROUTED BLOCK
    # The wiring of the named layers over the macros, supply nets included.
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    foreach layer $::env(IMAGE_LAYERS) {
        gui::set_display_controls "Layers/$layer" visible true
    }
    set pixels 900.0
} else {
    # MACROS AND CELL DENSITY
    # At 450 pixels across the cells are too small to draw one by one.
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement rebuild
    set pixels 450.0
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $micron}]
set height [expr {double([[$block getDieArea] yMax]) / $micron}]
save_image -area [list 0 0 $width $height] -resolution [expr {$width / $pixels}] $::env(IMAGE_PNG)
