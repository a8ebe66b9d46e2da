source flow/fic_top/flat_load.tcl

# every flop on the tree it was built with, port budgets from the flat mean register arrival
set ::clock_tree_built 1
set mode $::env(FLAT_MODE)
read_sdc constraints/fic_top.$mode.sdc
set_propagated_clock [all_clocks]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1

puts [format "flat %s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $mode $corner $setup $tns $hold]
exit [expr {$setup < 0 || $hold < 0}]
