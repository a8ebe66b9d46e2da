source flow/scripts/load.tcl

read_views
read_verilog $build_dir/1_synth.v
link_design $level
set_flow_dont_use

# synthesis buffers go, repair adds its own after placement
remove_buffers

source flow/$level/floorplan.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# one tie cell per load, next to it
set tie_low [get_lib_pins */TIELOx1_ASAP7_75t_$::env(CELL_SUFFIX)/L]
set tie_high [get_lib_pins */TIEHIx1_ASAP7_75t_$::env(CELL_SUFFIX)/H]
repair_tie_fanout -separation 0.5 [lindex $tie_low 0]
repair_tie_fanout -separation 0.5 [lindex $tie_high 0]

report_design_area
write_db $build_dir/2_floorplan.odb
