source flow/scripts/load.tcl

read_views
read_db $::env(IMAGE_SOURCE)

# cells, macros and pins; the power grid would hide the spine
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
if {[info exists ::env(IMAGE_ROUTED)]} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
}
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution 0.2 $::env(IMAGE)
