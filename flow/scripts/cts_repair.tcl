source flow/scripts/load.tcl
source flow/scripts/stage_report.tcl

# port budgets count from the mean register arrival of the built tree
set ::clock_tree_built 1
load_checkpoint 5_cts.odb

set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# The macros' inputs need about 50 ps of hold at every corner, which takes several buffers
# in the strip in front of their pins.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 5_1_repair
write_db $build_dir/5_1_repair.odb
