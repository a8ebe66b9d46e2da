source flow/scripts/load.tcl

set ::clock_tree_built 1
load_checkpoint 6_groute.odb
if {![grt::have_routes]} {
    error "6_groute.odb holds no global route"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $build_dir/reports/7_route_drc.rpt -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $build_dir/reports/7_route_antennas.rpt

# fill every free site of every row, so that each n-well reaches a tap
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $build_dir/7_route.odb
