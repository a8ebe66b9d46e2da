source flow/scripts/load.tcl

load_checkpoint 3_pdn.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/scripts/scan_swap.tcl

# a buffer at every port, so that repair can size the first stage behind the pin
buffer_ports

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

detailed_placement
optimize_mirroring
source flow/scripts/scan_stitch.tcl
check_placement -verbose
global_connect

write_db $build_dir/4_place.odb
