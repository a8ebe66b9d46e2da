source flow/scripts/load.tcl
source flow/scripts/stage_report.tcl

set ::clock_tree_built 1
load_checkpoint 7_1_eco.odb

# database and DEF first, because extraction drops the router's patches
write_db $build_dir/8_final.odb
write_def $build_dir/8_final.def
write_verilog $build_dir/8_final.v

# The kit has one set of extraction rules, so every corner reads the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build_dir/8_final.spef
}

report_stage 8_final
