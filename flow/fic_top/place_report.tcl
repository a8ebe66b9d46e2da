source flow/scripts/load.tcl

load_checkpoint 4_place.odb
estimate_parasitics -placement
set reports $build_dir/reports

# The flow times the test enables as free inputs. Reports hold them as sign-off does in
# each mode; paths into and out of the slices rest on the slice timing view.
foreach {mode scan_enable bist_enable} {func 0 0 bist 0 1} {
    set_case_analysis $scan_enable [get_ports scan_en]
    set_case_analysis $bist_enable [get_ports bist_en]
    puts "$mode mode, slow corner"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1 > $reports/4_place_setup_$mode.rpt
}

set_case_analysis 0 [get_ports bist_en]
report_checks -path_delay max -through [get_pins u_slice*/*] -group_path_count 10 \
    -endpoint_path_count 1 -digits 1 > $reports/4_place_setup_slices.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
report_design_area

# share of each threshold flavour among the standard cells
set flavours {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
        continue
    }
    dict incr flavours $flavour
    incr cells
}
dict for {flavour count} $flavours {
    puts [format "flavour %-3s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
