source flow/scripts/load.tcl
source flow/scripts/stage_report.tcl

set ::clock_tree_built 1
load_checkpoint 9_eco_route.odb

# database and DEF first, because extraction drops the router's patches
write_db $build_dir/9_eco.odb
write_def $build_dir/9_eco.def
write_verilog $build_dir/9_eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build_dir/9_eco.spef
}

report_stage 9_eco
