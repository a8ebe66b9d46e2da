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

# The session reads the top's constraints alone. A limit in the slice's would go unseen, so it
# stops the check instead.
foreach sdc [glob constraints/fic_slice.*.sdc] {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {[regexp {\m(set_max_transition|set_max_capacitance|set_max_fanout)\M} $text -> command]} {
        error "$sdc sets $command, which the flat session does not apply"
    }
}

# {kind {{pin limit value slack} ...}} from report_check_types, which has a section only for a
# kind that some pin limits
proc electrical_rows {args} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -no_line_splits {*}$args
    set text [sta::redirect_string_end]
    set rows {}
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
            dict set rows $kind {}
        } elseif {$kind ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
                                      $line -> pin limit value slack]} {
            dict lappend rows $kind [list $pin $limit $value $slack]
        } elseif {![regexp {^(\s*|Pin\s+Limit\s+\w+\s+Slack|-+)$} $line]} {
            error "unparsed line in the electrical report: $line"
        }
    }
    return [list $text $rows]
}

# violators
lassign [electrical_rows -violators] text violators
puts $text
set counts [dict create slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                fanout [sta::max_fanout_violation_count]]
set total 0
dict for {kind count} $counts {
    set listed [expr {[dict exists $violators $kind] ? [llength [dict get $violators $kind]] : 0}]
    if {$listed != $count} {
        error "sta counts $count max $kind violators, but the report lists $listed"
    }
    incr total $count
}

# worst pin of each kind
lassign [electrical_rows] text worst
puts $text
set units [dict create slew " [sta::unit_scale_abbrev_suffix time]" \
               capacitance " [sta::unit_scale_abbrev_suffix capacitance]" fanout ""]
set summary {}
foreach {kind name} {slew transition capacitance capacitance fanout fanout} {
    if {$kind eq "fanout" && ![dict exists $worst fanout]} {
        continue
    }
    if {![dict exists $worst $kind] || [llength [dict get $worst $kind]] != 1} {
        error "no worst pin in the max $kind report"
    }
    lassign [lindex [dict get $worst $kind] 0] pin limit value slack
    lappend summary "$name [dict get $counts $kind] over, worst slack $slack[dict get $units $kind] at $pin"
}

# Neither level limits fanout. A design limit far above any real fanout makes sta name the
# largest one, and it is set only after every check has been read.
if {![dict exists $worst fanout]} {
    set_max_fanout 1000000 [current_design]
    lassign [electrical_rows] text probe
    if {![dict exists $probe fanout] || [llength [dict get $probe fanout]] != 1} {
        error "no fanout report"
    }
    lassign [lindex [dict get $probe fanout] 0] pin limit value slack
    lappend summary "fanout no limit set at either level, largest $value at $pin"
}

puts "flat $mode $corner electrical: [join $summary {; }]"
exit [expr {$setup < 0 || $hold < 0 || $total > 0}]
