set level $::env(PORT_LEVEL)
set corner $::env(PORT_CORNER)
proc optional_env {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}
set view [optional_env PORT_VIEW]
set early_view [optional_env PORT_VIEW_EARLY]
set inputs [concat $::env(PORT_LIBS) [optional_env PORT_EARLY_LIBS] [optional_env PORT_LATE_LIBS] $::env(PORT_SDC) $view $early_view]
if {$view eq ""} {
    lappend inputs {*}$::env(PORT_NETLIST) $::env(PORT_SPEF)
}
foreach file $inputs {
    if {![file exists $file]} {
        error "missing input $file"
    }
}

# ports of the view's cell as {name direction range}
proc view_ports {view level} {
    set handle [open $view]
    set text [read $handle]
    close $handle
    set ranges {}
    foreach {- type from to} [regexp -all -inline {type \("([^"]+)"\) \{[^\}]*?bit_from : (\d+);\s*bit_to : (\d+);} $text] {
        dict set ranges $type "\[$from:$to\]"
    }
    set start [string first "cell (\"$level\")" $text]
    if {$start < 0} {
        error "$view has no cell $level"
    }
    set ports {}
    foreach {- kind name rest} [regexp -all -inline {\n    (pin|bus)\("([^"\[]+)"\) \{\n([^\n]*\n[^\n]*)} [string range $text $start end]] {
        if {![regexp {direction : (input|output|inout);} $rest -> direction]} {
            error "$view gives $name no direction"
        }
        set range ""
        if {$kind eq "bus"} {
            regexp {bus_type : (\S+);} $rest -> type
            set range [dict get $ranges $type]
        }
        lappend ports [list $name $direction $range]
    }
    if {![llength $ports]} {
        error "$view gives $level no ports"
    }
    return $ports
}

proc write_wrapper {file level ports} {
    set names [lmap port $ports {lindex $port 0}]
    set handle [open $file w]
    puts $handle "module ${level}_wrapper ([join $names {, }]);"
    foreach port $ports {
        lassign $port name direction range
        puts $handle "  $direction $range $name;"
    }
    puts $handle "  $level view ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
    puts $handle "endmodule"
    close $handle
}

# A view is timed as the one cell of a wrapper with the same ports, and a level as its routed
# netlist with parasitics. Both read the same libraries, so the constraints find the same cells.
# Views that come as an early and a late file are read as a user reads them, the early one for
# the min side and the late one for the max side of the corner.
define_corners $corner
foreach lib $::env(PORT_LIBS) {
    read_liberty -corner $corner $lib
}
foreach lib [optional_env PORT_EARLY_LIBS] {
    read_liberty -corner $corner -min $lib
}
foreach lib [optional_env PORT_LATE_LIBS] {
    read_liberty -corner $corner -max $lib
}
if {$view ne ""} {
    if {$early_view ne ""} {
        read_liberty -corner $corner -max $view
        read_liberty -corner $corner -min $early_view
    } else {
        read_liberty -corner $corner $view
    }
    set wrapper [file rootname $::env(PORT_OUTPUT)]_wrapper.v
    write_wrapper $wrapper $level [view_ports $view $level]
    read_verilog $wrapper
    link_design ${level}_wrapper
} else {
    foreach netlist $::env(PORT_NETLIST) {
        read_verilog $netlist
    }
    link_design $level
    read_spef -corner $corner $::env(PORT_SPEF)

    # every driver with a load must carry its parasitics, which leaves out the tree's dummy loads
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers.\n(.*?)Found (\d+) partially unannotated drivers} \
              $annotation -> count drivers partial]} {
        error "no parasitic annotation report"
    }
    set unannotated 0
    foreach name $drivers {
        set net [[get_pins $name] net]
        if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
            incr unannotated
        }
    }
    if {$unannotated > 0 || $partial > 0} {
        puts $annotation
        error "$unannotated drivers have no parasitics and $partial miss some of their loads"
    }
}

# The level's own constraints as the views are written with them, without driving cells. The
# port delays are read before the tree is propagated, so that none has a reference pin and
# each can be removed. A Liberty view can't carry a path exception, so the exceptions at the
# ports are lifted, and the clock uncertainty is left to the user of the view.
set timing_view 1
read_sdc $::env(PORT_SDC)
foreach port [optional_env PORT_FREE_PORTS] {
    unset_case_analysis [get_ports $port]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
# the fastest and slowest edge at clk of the views' range, in ps
set clock_transitions $::env(PORT_CLOCK_TRANSITIONS)
if {[llength $clock_transitions] != 2 || [lindex $clock_transitions 0] > [lindex $clock_transitions 1]} {
    error "PORT_CLOCK_TRANSITIONS must be the fastest and the slowest edge, not '$clock_transitions'"
}
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]

set data_inputs [lmap port [all_inputs] {
    if {[get_full_name $port] eq "clk"} continue
    set port
}]
foreach port $data_inputs {
    unset_input_delay -clock $clock $port
}
foreach port [all_outputs] {
    unset_output_delay -clock $clock $port
}
unset_path_exceptions -from $data_inputs
unset_path_exceptions -to [all_outputs]

# inputs that the level takes asynchronously (PORT_ASYNC) get no arc
if {[info exists ::env(PORT_ASYNC)] && $::env(PORT_ASYNC) ne ""} {
    set_false_path -from [get_ports $::env(PORT_ASYNC)]
}

# Worst slack over rise and fall, or of one edge of the port, or '-' where no path is timed.
# A port held by case analysis reads as a slack of 0, so it is taken as untimed.
proc port_slack {port side {edge ""}} {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        return -
    }
    set slack [get_property $port slack_$side[expr {$edge eq "" ? "" : "_$edge"}]]
    if {$slack in {INF -INF} || abs($slack) > 1e20} {
        return -
    }
    return $slack
}
