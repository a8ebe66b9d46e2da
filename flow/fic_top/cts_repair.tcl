source flow/scripts/load.tcl
source flow/scripts/stage_report.tcl

# port budgets count from the mean register arrival of the built tree
set ::clock_tree_built 1
load_checkpoint 5_cts.odb
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage 5_cts

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp

# Every input has a minimum delay of 0 ps from the mean register arrival. With 5% OCV on about
# 400 ps of insertion, the link inputs into the slices and the scan inputs miss hold by 30 to
# 80 ps, some 1,200 paths. The kit's delay cells, barred from synthesis, mend them with a
# fraction of the buffers.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_flow_dont_use

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 5_1_repair
write_db $build_dir/5_1_repair.odb
