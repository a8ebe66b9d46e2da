source flow/scripts/load.tcl

read_views
read_db $::env(VIEW_SOURCE)

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
    exit
}

# one corner per session, or the view of every corner gets the slow clock-to-output
set timing_view 1
set corner $::env(CORNERS)

# A routed source has its tree and extracted parasitics, so the view carries the tree's latency.
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
if {$routed} {
    set ::clock_tree_built 1
}
source $platform_dir/setRC.tcl
proc read_parasitics {} {
    if {$::routed} {
        read_spef $::env(VIEW_SPEF)
    } else {
        estimate_parasitics -placement
    }
}

# Pin limits, timed before the constraints are read, so that no case analysis hides a net and
# no output load is counted. An input gets the largest transition at the pin that keeps every
# cell input on its net within that cell's own limit, and an output the load that keeps its
# driver within its own capacitance limit once the wire inside the level is added.
read_parasitics

# limit and figure of every cell pin on a port's net that is checked for this kind, which must
# be every load of an input net and the one driver of an output net
proc check_figures {kind port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set net [$net getName]
    sta::redirect_string_begin
    report_check_types -max_$kind -verbose -max_count 100000 -net $net
    set text [sta::redirect_string_end]
    set figures {}
    foreach {- pin limit value} [regexp -all -inline "\nPin (\\S+) \[^\n\]*\nmax $kind +(\\S+)\n$kind +(\\S+)\n" $text] {
        dict set figures $pin [list $limit $value]
    }
    set direction [expr {$kind eq "slew" ? "input" : "output"}]
    set checked [get_pins -quiet -of_objects [get_nets $net] -filter "direction==$direction"]
    if {[llength $checked] != [dict size $figures]} {
        error "$port: [llength $checked] cell pins on net $net, [dict size $figures] with a $kind limit"
    }
    return $figures
}

proc worst_slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

set inputs [all_inputs]
set low_transition 200.0
set high_transition 400.0
set limits {}
set_input_transition $low_transition $inputs
foreach port $inputs {
    set name [get_full_name $port]
    dict set limits $name pins {}
    dict for {pin figures} [check_figures slew $name] {
        dict set limits $name pins $pin [lindex $figures 0]
        dict set limits $name low $pin [worst_slew [get_pins $pin]]
    }
}
set_input_transition $high_transition $inputs
dict for {name entry} $limits {
    set limit Inf
    dict for {pin pin_limit} [dict get $entry pins] {
        set low [dict get $entry low $pin]
        set high [worst_slew [get_pins $pin]]
        set slope [expr {($high - $low) / ($high_transition - $low_transition)}]
        if {$slope <= 0} {
            error "the transition at $pin does not follow port $name"
        }
        set limit [expr {min($limit, $low_transition + ($pin_limit - $low) / $slope)}]
    }
    dict set limits $name limit [expr {$limit == Inf ? "" : int(floor($limit))}]
}

# The transition at a cell pin is not exactly linear in that at the port, so each limit is set
# at the port and lowered until every cell input on the net is within its own limit.
foreach round {1 2 3 4 5} {
    set over {}
    dict for {name entry} $limits {
        if {[dict get $entry limit] ne ""} {
            set_input_transition [dict get $entry limit] [get_ports $name]
        }
    }
    dict for {name entry} $limits {
        dict for {pin pin_limit} [dict get $entry pins] {
            set excess [expr {[worst_slew [get_pins $pin]] - $pin_limit}]
            if {$excess > 0} {
                dict set limits $name limit [expr {[dict get $entry limit] - int(ceil($excess)) - 1}]
                lappend over $name
                break
            }
        }
    }
    if {![llength $over]} {
        break
    }
}
if {[llength $over]} {
    error "pin limits of [join $over {, }] did not settle"
}

foreach port [all_outputs] {
    set name [get_full_name $port]
    set drivers [check_figures capacitance $name]
    if {[dict size $drivers] != 1} {
        error "output $name has [dict size $drivers] drivers"
    }
    lassign [lindex [dict values $drivers] 0] driver_limit inside
    dict set limits $name limit [expr {floor(($driver_limit - $inside) * 100) / 100}]
}
set_input_transition 0 $inputs

# clk may not be slower than the slowest edge that the views are characterized with
if {[info exists ::env(VIEW_CLOCK_LIMIT)] && $::env(VIEW_CLOCK_LIMIT) ne ""} {
    if {![dict exists $limits clk]} {
        error "$level has no input clk"
    }
    set clock_limit [dict get $limits clk limit]
    if {$clock_limit eq "" || $clock_limit > $::env(VIEW_CLOCK_LIMIT)} {
        dict set limits clk limit $::env(VIEW_CLOCK_LIMIT)
    }
}

read_sdc $::env(FLOW_SDC)

# Ports in VIEW_FREE_PORTS lose their case value, so that the view keeps the arcs that it
# would gate. The slice's bist_en gates bist_start into the BIST engines, and without that arc
# the top would leave bist_start to chance.
if {[info exists ::env(VIEW_FREE_PORTS)]} {
    foreach port $::env(VIEW_FREE_PORTS) {
        unset_case_analysis [get_ports $port]
    }
}

# a changed load leaves a net's reduced parasitics stale, so they are read again
read_parasitics

# The hand-off views take a clock transition at clk (ps), the fastest edge of their range for
# the early view and the slowest for the late one, because an ideal edge at the port makes
# every path through the tree early.
if {[info exists ::env(VIEW_CLOCK_TRANSITION)] && $::env(VIEW_CLOCK_TRANSITION) ne ""} {
    set_input_transition $::env(VIEW_CLOCK_TRANSITION) [get_ports clk]
}

set view $build_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view.model

# limits into each pin group of the model
set handle [open $view.model]
set lines [split [read $handle] "\n"]
close $handle
set written {}
set pin ""
foreach line $lines {
    lappend written $line
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
        continue
    }
    if {$pin ne "" && [regexp {^      direction : (input|output);$} $line -> direction]} {
        if {![dict exists $limits $pin]} {
            set term [[ord::get_db_block] findBTerm $pin]
            if {$term ne "NULL" && [$term getSigType] in {POWER GROUND}} {
                continue
            }
            error "the model has a pin $pin that the level does not have"
        }
        set limit [dict get $limits $pin limit]
        if {$limit eq ""} {
            continue
        }
        dict set limits $pin written 1
        lappend written [format "      %s : %.2f;" [expr {$direction eq "input" ? "max_transition" : "max_capacitance"}] $limit]
        set pin ""
    }
}
set table [open $build_dir/${level}_${corner}_limits.txt w]
puts $table "# pin direction limit (max_transition in ps or max_capacitance in fF), $level $corner"
dict for {name entry} $limits {
    if {[dict get $entry limit] eq ""} {
        puts $table "$name input -"
        continue
    }
    if {![dict exists $entry written]} {
        error "the model has no pin $name"
    }
    set direction [expr {[dict exists $entry pins] ? "input" : "output"}]
    puts $table "$name $direction [dict get $entry limit]"
}
close $table
set handle [open $view w]
puts -nonewline $handle [join $written "\n"]
close $handle
file delete $view.model
