source flow/scripts/load.tcl

read_views
read_db $::env(IMAGE_SOURCE)

# cells, macros and pins without the power grid, and signal wires once routed
gui::set_display_controls "Nets/*" visible false
if {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)} {
    foreach type {Signal Clock} {
        gui::set_display_controls "Nets/$type" visible true
    }
}
gui::set_display_controls "Instances/Physical/*" visible false
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution 0.25 $::env(IMAGE)
