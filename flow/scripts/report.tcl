source flow/scripts/load.tcl

# timing of a checkpoint with the functional constraints as written
read_views
set stage $::env(REPORT_STAGE)
read_db $build_dir/$stage.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set reports $build_dir/reports
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/${stage}_electrical.rpt
