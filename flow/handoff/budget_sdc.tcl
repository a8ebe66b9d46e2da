# usage: tclsh budget_sdc.tcl SLOW FAST PREFIX
# writes PREFIX.slow.sdc, PREFIX.fast.sdc, PREFIX.sdc (the worse of both corners) and PREFIX.txt
lassign $argv slow_file fast_file prefix

proc read_measures {file} {
    set handle [open $file]
    set rows [split [string trim [read $handle]] "\n"]
    close $handle
    return $rows
}

# bus members in index order
proc port_order {a b} {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $a -> name_a index_a
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $b -> name_b index_b
    if {$name_a ne $name_b} {
        return [string compare $name_a $name_b]
    }
    return [expr {($index_a eq "" ? -1 : $index_a) - ($index_b eq "" ? -1 : $index_b)}]
}

proc group_of {port} {
    regsub {\[\d+\]$} $port {} name
    return $name
}

proc span {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {abs($high - $low) < 0.05} {
        return [format %.1f $low]
    }
    return [format "%.1f to %.1f" $low $high]
}

set clocks {}
set inputs {}
set outputs {}
set constants {}
set open {}
set untimed {}
set period ""
foreach corner {slow fast} file [list $slow_file $fast_file] {
    foreach row [read_measures $file] {
        set words [split $row]
        switch -- [lindex $words 0] {
            period {
                if {$period ne "" && $period != [lindex $words 1]} {
                    error "the corners have different clock periods"
                }
                set period [lindex $words 1]
            }
            clock {
                lassign $words - slice late early slew_max slew_min mean_register
                dict set clocks $slice $corner [dict create late $late early $early \
                    slew_max $slew_max slew_min $slew_min mean_register $mean_register]
            }
            input {
                lassign $words - slice port latest earliest wire slew_max slew_min
                dict set inputs $port $slice $corner [list $latest $earliest $wire $slew_max $slew_min]
            }
            output {
                lassign $words - slice port setup hold driver_late wire load
                dict set outputs $port $slice $corner [list $setup $hold $driver_late $wire $load]
            }
            constant {
                lassign $words - slice port level
                dict set constants $port $slice $corner $level
            }
            open {
                dict set open [lindex $words 2] [lindex $words 1] $corner [join [lrange $words 3 end]]
            }
            untimed {
                lappend untimed "[lindex $words 1]/[lindex $words 2] ($corner)"
            }
            default {
                error "$file: unknown row '$row'"
            }
        }
    }
}

# every slice must be measured at both corners, and every port of every slice in each
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach slice $slices {
    foreach corner {slow fast} {
        if {![dict exists $clocks $slice $corner]} {
            error "no clock measured at $slice/clk ($corner)"
        }
    }
}
foreach kind {inputs outputs constants open} {
    dict for {port measured} [set $kind] {
        foreach slice $slices {
            foreach corner {slow fast} {
                if {![dict exists $measured $slice $corner]} {
                    lappend untimed "$slice/$port ($corner, not measured)"
                }
            }
        }
    }
}
if {[llength $untimed]} {
    puts "no budget, because these pins are not timed: [join $untimed {, }]"
    exit 1
}

# Each bound counts from the clock's arrival at the slice's clock pin, late or early as the
# check takes it, so that the slice's source latency can carry the top's own spread.
proc input_bounds {measured corners} {
    global clocks
    set bounds {}
    dict for {slice by_corner} $measured {
        foreach corner $corners {
            lassign [dict get $by_corner $corner] arrival_max arrival_min wire slew_max slew_min
            set clock [dict get $clocks $slice $corner]
            dict lappend bounds max [expr {$arrival_max - [dict get $clock late]}]
            dict lappend bounds min [expr {$arrival_min - [dict get $clock early]}]
            dict lappend bounds mean [expr {$arrival_max - [dict get $clock mean_register]}]
            dict lappend bounds wire $wire
            dict lappend bounds slew_max $slew_max
            dict lappend bounds slew_min $slew_min
        }
    }
    dict map {key values} $bounds {
        tcl::mathfunc::[expr {$key in {min slew_min} ? "min" : "max"}] {*}$values
    }
}

proc output_bounds {measured corners} {
    global clocks period
    set bounds {}
    dict for {slice by_corner} $measured {
        foreach corner $corners {
            lassign [dict get $by_corner $corner] required_max required_min driver_late wire load
            set clock [dict get $clocks $slice $corner]
            dict lappend bounds max [expr {$period + [dict get $clock early] - $required_max}]
            dict lappend bounds min [expr {[dict get $clock late] - $required_min}]
            dict lappend bounds mean [expr {$period + [dict get $clock mean_register] - $required_max}]
            dict lappend bounds clock_to_output [expr {$driver_late - [dict get $clock late]}]
            dict lappend bounds wire $wire
            dict lappend bounds load_max $load
            dict lappend bounds load_min $load
        }
    }
    dict map {key values} $bounds {
        tcl::mathfunc::[expr {$key in {min load_min} ? "min" : "max"}] {*}$values
    }
}

set input_corners {}
dict for {port measured} $inputs {
    foreach corner {slow fast} {
        dict set input_corners $port $corner [input_bounds $measured $corner]
    }
}

set output_corners {}
dict for {port measured} $outputs {
    foreach corner {slow fast} {
        dict set output_corners $port $corner [output_bounds $measured $corner]
    }
}

# The latest slice sets the source latency. Its early and late values differ by the top's own
# spread, which reconvergence removes again on the slice's internal paths.
proc write_budget {file corners} {
    global clocks slices period constants inputs outputs
    set latest {}
    foreach corner $corners {
        foreach slice $slices {
            lappend latest [list $slice $corner [dict get $clocks $slice $corner late]]
        }
    }
    lassign [lindex [lsort -real -decreasing -index 2 $latest] 0] slice corner
    set latency_late [dict get $clocks $slice $corner late]
    set latency_early [dict get $clocks $slice $corner early]
    set slews_max {}
    set slews_min {}
    foreach corner $corners {
        foreach slice $slices {
            lappend slews_max [dict get $clocks $slice $corner slew_max]
            lappend slews_min [dict get $clocks $slice $corner slew_min]
        }
    }
    set clock_slew_max [tcl::mathfunc::max {*}$slews_max]
    set clock_slew_min [tcl::mathfunc::min {*}$slews_min]

    set sdc [open $file w]
    puts $sdc "# written by flow/handoff/budget_sdc.tcl from the flat timing of fic_top, worst of u_slice0 to u_slice3 at the [join $corners { and }] corner"
    puts $sdc "# delays exclude clock uncertainty, which the slice's own constraints add"
    puts $sdc [format "create_clock -name core_clk -period %.3f \[get_ports clk\]" $period]
    puts $sdc [format "set_clock_latency -source -late %.1f \[get_clocks core_clk\]" $latency_late]
    puts $sdc [format "set_clock_latency -source -early %.1f \[get_clocks core_clk\]" $latency_early]
    puts $sdc "\n# ideal clock before the tree, port slew after it"
    puts $sdc [format "set_clock_transition -max %.1f \[get_clocks core_clk\]" $clock_slew_max]
    puts $sdc [format "set_clock_transition -min %.1f \[get_clocks core_clk\]" $clock_slew_min]
    puts $sdc [format "set_input_transition -max %.1f \[get_ports clk\]" $clock_slew_max]
    puts $sdc [format "set_input_transition -min %.1f \[get_ports clk\]" $clock_slew_min]

    puts $sdc "\n# held by the top's mode"
    foreach port [lsort -command port_order [dict keys $constants]] {
        set levels [lsort -unique [concat {*}[lmap {slice by_corner} [dict get $constants $port] {dict values $by_corner}]]]
        if {[llength $levels] != 1} {
            error "$port is held at different levels: $levels"
        }
        puts $sdc "set_case_analysis $levels \[get_ports {$port}\]"
    }

    puts $sdc "\n# inputs"
    foreach port [lsort -command port_order [dict keys $inputs]] {
        set budget [input_bounds [dict get $inputs $port] $corners]
        puts $sdc [format "set_input_delay -clock core_clk -max %.1f \[get_ports {%s}\]" [dict get $budget max] $port]
        puts $sdc [format "set_input_delay -clock core_clk -min %.1f \[get_ports {%s}\]" [dict get $budget min] $port]
        puts $sdc [format "set_input_transition -max %.1f \[get_ports {%s}\]" [dict get $budget slew_max] $port]
        puts $sdc [format "set_input_transition -min %.1f \[get_ports {%s}\]" [dict get $budget slew_min] $port]
    }

    puts $sdc "\n# outputs"
    foreach port [lsort -command port_order [dict keys $outputs]] {
        set budget [output_bounds [dict get $outputs $port] $corners]
        puts $sdc [format "set_output_delay -clock core_clk -max %.1f \[get_ports {%s}\]" [dict get $budget max] $port]
        puts $sdc [format "set_output_delay -clock core_clk -min %.1f \[get_ports {%s}\]" [dict get $budget min] $port]
        puts $sdc [format "set_load -max %.2f \[get_ports {%s}\]" [dict get $budget load_max] $port]
        puts $sdc [format "set_load -min %.2f \[get_ports {%s}\]" [dict get $budget load_min] $port]
    }
    close $sdc
    return [list $latency_early $latency_late]
}

write_budget $prefix.slow.sdc slow
write_budget $prefix.fast.sdc fast
lassign [write_budget $prefix.sdc {slow fast}] latency_early latency_late

# table
set table [open $prefix.txt w]
puts $table "Clock at each slice's clock pin (ps)\n"
puts $table [format "%-9s %-5s %8s %8s %8s %8s %10s %10s" slice corner late early slew_max slew_min registers inside]
foreach slice $slices {
    foreach corner {slow fast} {
        set clock [dict get $clocks $slice $corner]
        puts $table [format "%-9s %-5s %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f" $slice $corner \
            [dict get $clock late] [dict get $clock early] [dict get $clock slew_max] [dict get $clock slew_min] \
            [dict get $clock mean_register] \
            [expr {[dict get $clock mean_register] - ([dict get $clock late] + [dict get $clock early]) / 2}]]
    }
}
puts $table "\n'registers' is the mean clock arrival at the slice's flops and 'inside' its part inside the slice."

# groups at each corner, the budget taking the worse
proc group_rows {table budgets columns} {
    set groups {}
    foreach port [lsort -command port_order [dict keys $budgets]] {
        dict lappend groups [group_of $port] $port
    }
    dict for {group ports} $groups {
        foreach corner {slow fast} {
            set row [format "%-12s %5d %-5s" $group [llength $ports] $corner]
            foreach column $columns {
                set values {}
                foreach key $column {
                    lappend values {*}[lmap port $ports {dict get $budgets $port $corner $key}]
                }
                append row [format " %16s" [span $values]]
            }
            puts $table $row
        }
    }
}

puts $table "\nInputs by group (ps), worst over the slices. Maximum delays count from the late clock arrival at"
puts $table "the clock pin, minimum delays from the early one, and 'from mean' from the mean register arrival.\n"
puts $table [format "%-12s %5s %-5s %16s %16s %16s %16s %16s" group pins corner "max delay" "min delay" \
    "max from mean" transition wire]
group_rows $table $input_corners {max min mean {slew_min slew_max} wire}

puts $table "\nOutputs by group (ps, fF), worst over the slices. Maximum delays count to the early clock arrival"
puts $table "at the clock pin and minimum delays to the late one. 'clock to out' runs from the late clock"
puts $table "arrival at the clock pin to the slice's output driver.\n"
puts $table [format "%-12s %5s %-5s %16s %16s %16s %16s %16s %16s" group pins corner "max delay" "min delay" \
    "max from mean" "clock to out" load wire]
group_rows $table $output_corners {max min mean clock_to_output {load_min load_max} wire}

puts $table "\nPorts without a budget\n"
foreach port [lsort -command port_order [dict keys $constants]] {
    puts $table "$port: held at [lindex [dict values [dict get $constants $port u_slice0]] 0] in this mode"
}
dict for {port measured} $open {
    dict for {slice corners} $measured {
        puts $table "$slice/$port: [lindex [dict values $corners] 0]"
    }
}
close $table

puts [format "slice budget: %d inputs, %d outputs, %d held, %d open; source latency %.1f to %.1f ps" \
    [dict size $inputs] [dict size $outputs] [dict size $constants] [dict size $open] $latency_early $latency_late]
