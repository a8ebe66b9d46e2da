# Failing endpoints of a routed level at a clock period, one row each, for sorting into classes
# by cause (flow/scripts/grade_classes.py). Reads the level's routed database and its extracted
# parasitics at the slow corner, and a mode's constraints with CORE_PERIOD_PS set by the caller.
#   GRADE_DB GRADE_SPEF GRADE_SDC GRADE_LIBS GRADE_LEFS GRADE_OUT GRADE_MODE
# With GRADE_DB set to "flat", both levels are read as one netlist by flow/fic_top/flat_load.tcl
# (FLAT_* variables), and no net length is known: the column then reads -1.
foreach name {GRADE_DB GRADE_SDC GRADE_OUT GRADE_MODE CORE_PERIOD_PS} {
    if {![info exists ::env($name)]} {
        error "grade_paths: $name is not set"
    }
}
set flat [expr {$::env(GRADE_DB) eq "flat"}]
if {$flat} {
    source flow/fic_top/flat_load.tcl
} else {
    foreach name {GRADE_SPEF GRADE_LIBS GRADE_LEFS} {
        if {![info exists ::env($name)]} {
            error "grade_paths: $name is not set"
        }
    }
    foreach file [concat $::env(GRADE_DB) $::env(GRADE_SPEF) $::env(GRADE_SDC) $::env(GRADE_LIBS) $::env(GRADE_LEFS)] {
        if {![file exists $file]} {
            error "grade_paths: missing input $file"
        }
    }
    suppress_message STA 1212
    foreach lef $::env(GRADE_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(GRADE_LIBS) {
        read_liberty $lib
    }
    read_db $::env(GRADE_DB)
    read_spef $::env(GRADE_SPEF)
    set block [ord::get_db_block]
    set tech_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
}
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)
set_propagated_clock [all_clocks]

# half-perimeter of a net's pins in um (the routed length is not readable from Tcl), 0 where the
# net has fewer than two pins
proc wire_um {net_name} {
    if {$::flat} {
        return -1.0
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL" || $net eq ""} {
        return 0.0
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::tech_dbu)}]
}

set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]

set out [open $::env(GRADE_OUT) w]
puts $out "# mode $::env(GRADE_MODE), period $::env(CORE_PERIOD_PS) ps, worst setup slack [format %.1f $worst] ps, tns [format %.1f $tns] ps"
puts $out "mode\tendpoint\tstartpoint\tslack_ps\tcell_levels\thpwl_um\tarrival_ps\tpath_cells"
set count 0
foreach path $paths {
    # pins from the endpoint back to the launching register's clock pin or the input port; the
    # clock tree ahead of it is no part of the data path
    set pins {}
    foreach pin [[$path path] pins] {
        lappend pins $pin
        if {[llength $pins] > 1 && [$pin is_top_level_port]} {
            break
        }
        set port [$pin liberty_port]
        if {[llength $pins] > 1 && $port ne "NULL" && $port ne "" && [get_property $port is_clock]} {
            break
        }
    }
    set cells {}
    set wire 0.0
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[$pin is_top_level_port]} {
            if {[sta::pin_direction $pin] eq "input"} {
                set bterm [expr {$::flat ? "NULL" : [$::block findBTerm $name]}]
                if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                    set wire [expr {$wire + [wire_um [[$bterm getNet] getName]]}]
                }
            }
            continue
        }
        if {[sta::pin_direction $pin] eq "output"} {
            lappend cells [get_property [$pin instance] ref_name]
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                set wire [expr {$wire + [wire_um [get_full_name $net]]}]
            }
        }
    }
    set endpoint [get_full_name [$path pin]]
    set startpoint [get_full_name [lindex $pins end]]
    set slack [sta::time_sta_ui [$path slack]]
    # the launching register counts as no logic level
    set levels [expr {max(0, [llength $cells] - 1)}]
    # from the launching clock edge at the clock port, the tree included
    set data [sta::time_sta_ui [$path data_arrival_time]]
    puts $out [format "%s\t%s\t%s\t%.1f\t%d\t%.1f\t%.1f\t%s" $::env(GRADE_MODE) $endpoint $startpoint $slack $levels $wire $data [join [lreverse $cells] ,]]
    incr count
}
close $out
puts [format "grade %s: period %s ps, worst setup %.1f ps, tns %.1f ps, %d failing endpoints" \
          $::env(GRADE_MODE) $::env(CORE_PERIOD_PS) $worst $tns $count]
