source flow/scripts/load.tcl
source flow/scripts/stage_report.tcl

set ::clock_tree_built 1
load_checkpoint 5_1_repair.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# track reservation by layer, lowest first
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build_dir/reports/6_groute_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_groute_before_repair

# repair with global-route parasitics, rerouting only what changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_groute_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage 6_groute
write_db $build_dir/6_groute.odb
