# slack of every corner, clock arrival at the registers and macros, and path reports
proc report_stage {stage} {
    set reports $::build_dir/reports
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        puts [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $stage $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
        report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {fanout cap slew} \
            -digits 1 > $reports/${stage}_${corner}_setup.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 20 -fields {fanout cap slew} \
            -digits 1 > $reports/${stage}_${corner}_hold.rpt
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        report_clock_arrival $stage
    }
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
        > $reports/${stage}_electrical.rpt
}

# insertion from the clock port, and skew over every register and macro clock pin
proc report_clock_arrival {stage} {
    foreach corner $::env(CORNERS) {
        puts "$stage $corner clock arrival"
        report_clock_latency -scenes $corner -digits 1
    }
}
