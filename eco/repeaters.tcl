source flow/scripts/load.tcl
source flow/scripts/stage_report.tcl

set ::clock_tree_built 1
read_views
read_db $::env(ECO_START)
read_sdc $::env(FLOW_SDC)
foreach port $::env(FLOW_FREE_PORTS) {
    unset_case_analysis [get_ports $port]
}
source $platform_dir/setRC.tcl
set_flow_dont_use
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports
report_stage eco_before

# slice inputs near their limit
# The slice views carry no transition limit on their inputs, so the bound is the Liberty limit
# of the cells behind them, less a tenth.
set bound [expr {$::env(ECO_SLEW_LIMIT) * $::env(ECO_SLEW_FRACTION)}]
set targets {}
foreach slice [get_cells -filter "ref_name == $::env(ECO_SLICE)"] {
    foreach pin [get_pins -of_objects $slice -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $bound} {
            continue
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend targets $net [list [get_full_name $pin] $slew]
    }
}
set target_nets [lsort -dictionary [dict keys $targets]]
if {[llength $target_nets] == 0} {
    error "no slice input above $bound ps; nothing to plan"
}

# routed length of each target net
set lengths_file $reports/eco_lengths.txt
report_wire_length -net [get_nets $target_nets] -detailed_route -file $lengths_file
set lengths {}
set channel [open $lengths_file]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^drt: (\S+) ([0-9.]+) } $line -> name length]} {
        dict set lengths [string map {\\ ""} $name] $length
    }
}
close $channel

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc wire_capacitance {net} {
    sta::redirect_string_begin
    report_net -digits 2 $net
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> cap]} {
        error "no wire capacitance for $net"
    }
    return $cap
}

# every cell as released, fill included
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
# The changed nets stay below M6. On M6 the router left cut-spacing markers on V5 beside the
# spine's power vias that it could not clear in 17 passes.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_MAX_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(ECO_MAX_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The repeater goes halfway from the driver to the centre of the far loads, so each half of the
# route carries about half the wire capacitance and a quarter of its RC. Loads within 60% of the
# farthest distance stay on the driver.
set plan {}
set index 0
foreach name $target_nets {
    set dbnet [sta::sta_to_db_net [get_nets $name]]
    set driver ""
    set loads {}
    foreach iterm [$dbnet getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq ""} {
        error "$name has no driving cell"
    }
    set origin [centre [$driver getBBox]]
    set farthest 0
    foreach load $loads {
        set farthest [expr {max($farthest, [manhattan $origin [centre [$load getBBox]]])}]
    }
    set far {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        set point [centre [$load getBBox]]
        if {[manhattan $origin $point] > 0.6 * $farthest} {
            lappend far $load
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
    }
    set middle [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
    set site [list [expr {([lindex $origin 0] + [lindex $middle 0]) / 2}] \
                   [expr {([lindex $origin 1] + [lindex $middle 1]) / 2}]]

    # far half: the stretch from the repeater to the centre and a branch to each far load
    set length [dict get $lengths $name]
    set wire [wire_capacitance $name]
    set far_length [manhattan $site $middle]
    set far_pins {}
    foreach load $far {
        set far_length [expr {$far_length + [manhattan $middle [centre [$load getBBox]]]}]
        lappend far_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
    set far_cap [expr {$wire * $far_length / $length}]
    set cell $::env(ECO_BUFFER)
    if {$far_cap > $::env(ECO_BUFFER_MAX_FF)} {
        set cell $::env(ECO_BUFFER_LARGE)
    }

    set worst 0
    foreach entry [dict get $targets $name] {
        set worst [expr {max($worst, [lindex $entry 1])}]
    }
    set buffer eco_slice_input_$index
    set driver_inst [$driver getInst]
    lappend plan [list $name [$driver_inst getName] [[$driver_inst getMaster] getName] \
        $origin [llength $loads] $length $wire $worst $far_pins $buffer $cell $site $far_length $far_cap]
    set command [list insert_buffer -buffer_cell $cell -load_pins [get_pins $far_pins] \
        -location $site -buffer_name $buffer -net_name ${buffer}_net]
    if {[llength $far] < [llength $loads]} {
        lappend command -net [get_nets $name]
    }
    if {[catch $command message]} {
        error "repeater on $name: $message"
    }

    # insert_buffer appends a number to both names
    set output [[lindex $far 0] getNet]
    set inserted ""
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            set inserted [$iterm getInst]
        }
    }
    if {$inserted eq "" || ![string match ${buffer}* [$inserted getName]]} {
        error "no repeater found on the far loads of $name"
    }
    $inserted rename $buffer
    $output rename ${buffer}_net
    incr index
}

# Each repeater goes to the free site nearest its midpoint where the rows above and below are free
# over its width and a margin on either side. With a released cell beside or over it, the router
# found no way into the repeater's pins past that cell's pin wiring, which the ECO keeps.
# Rows are cut at the macros, so several can share a height: each height is one line of sites.
set lines {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    dict lappend lines $y [list $x [expr {$x + [$row getSiteCount] * [$site getWidth]}] [$site getWidth] \
        [$site getHeight] [$row getOrient]]
}
set heights [lsort -integer [dict keys $lines]]
set row_height [lindex [dict get $lines [lindex $heights 0]] 0 3]
set first_y [lindex $heights 0]

# spans taken on each line by every cell but the repeaters, the slices and macros included
set taken {}
foreach inst [$block getInsts] {
    if {[string match eco_slice_input_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set y [expr {$first_y + (([$box yMin] - $first_y) / $row_height) * $row_height}]
    for {} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# free spans of a line of sites; a height without rows is free
proc free_spans {y} {
    if {![dict exists $::lines $y]} {
        return [list [list -Inf Inf]]
    }
    set used {}
    if {[dict exists $::taken $y]} {
        set used [lsort -integer -index 0 [dict get $::taken $y]]
    }
    set spans {}
    foreach row [dict get $::lines $y] {
        lassign $row x0 x1
        set start $x0
        foreach span $used {
            lassign $span from to
            if {$to <= $start || $from >= $x1} {
                continue
            }
            if {$from > $start} {
                lappend spans [list $start $from]
            }
            set start [expr {max($start, $to)}]
        }
        if {$start < $x1} {
            lappend spans [list $start $x1]
        }
    }
    return $spans
}

proc intersect {first second} {
    set result {}
    foreach a $first {
        foreach b $second {
            set from [expr {max([lindex $a 0], [lindex $b 0])}]
            set to [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$from < $to} {
                lappend result [list $from $to]
            }
        }
    }
    return $result
}

set reach [expr {round($::env(ECO_SEARCH_UM) * $dbu)}]
foreach entry $plan {
    set inst [$block findInst [lindex $entry 9]]
    set cell_width [[$inst getMaster] getWidth]
    lassign [lindex $entry 11] target_x target_y
    set target_x [expr {round($target_x * $dbu)}]
    set target_y [expr {round($target_y * $dbu)}]
    set best ""
    set best_cost Inf
    foreach y $heights {
        set rise [expr {abs($y + $row_height / 2 - $target_y)}]
        if {$rise > $reach || $rise >= $best_cost} {
            continue
        }
        set spans [intersect [intersect [free_spans $y] [free_spans [expr {$y + $row_height}]]] \
            [free_spans [expr {$y - $row_height}]]]
        foreach row [dict get $lines $y] {
            lassign $row x0 x1 width height orient
            set margin [expr {$::env(ECO_PADDING_SITES) * $width}]
            foreach span [intersect $spans [list [list $x0 $x1]]] {
                set low [expr {[lindex $span 0] + $margin}]
                set high [expr {[lindex $span 1] - $margin - $cell_width}]
                if {$low > $high} {
                    continue
                }
                set x [expr {min(max($target_x - $cell_width / 2, $low), $high)}]
                set x [expr {$x0 + int(ceil(double($x - $x0) / $width)) * $width}]
                if {$x > $high} {
                    continue
                }
                set cost [expr {abs($x + $cell_width / 2 - $target_x) + $rise}]
                if {$cost < $best_cost && $cost <= 2 * $reach} {
                    set best [list $x $y $orient]
                    set best_cost $cost
                }
            }
        }
    }
    if {$best eq ""} {
        error "no free site within $::env(ECO_SEARCH_UM) um of [lindex $entry 9]"
    }
    lassign $best x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend taken $y [list $x [expr {$x + $cell_width}]]
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The split nets lose their wires; every other net keeps its routing.
set touched {}
foreach entry $plan {
    lassign $entry name
    set buffer [$block findInst [lindex $entry 9]]
    if {$buffer eq "NULL"} {
        error "repeater [lindex $entry 9] was not inserted"
    }
    set dbnet [sta::sta_to_db_net [get_nets $name]]
    lappend touched [$dbnet getName] [[[$buffer findITerm Y] getNet] getName]
    set wire [$dbnet getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

proc is_touched {net} {
    return [expr {[lsearch -exact $::touched [$net getName]] >= 0}]
}

proc is_touched_name {name} {
    return [expr {[lsearch -exact $::touched $name] >= 0}]
}

# The router routes every net that has guides, so the untouched nets' guides are set aside and
# only given back to a net that has to be routed again.
set set_aside {}
foreach net [$block getNets] {
    if {[lsearch -exact $touched [$net getName]] >= 0} {
        continue
    }
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested]]
    }
    dict set set_aside [$net getName] $guides
    $net clearGuides
}

proc route_again {net} {
    odb::dbWire_destroy [$net getWire]
    foreach guide [dict get $::set_aside [$net getName]] {
        lassign $guide layer via_layer x0 y0 x1 y1 congested
        set box [odb::Rect]
        $box init $x0 $y0 $x1 $y1
        odb::dbGuide_create $net $layer $via_layer $box $congested
    }
}

# The released wiring of the clock nets breaks their double-spacing rule against the rails at 11
# places, which the router reports on the released database alone. Those markers would keep it
# passing to its limit, so the rule is taken off while it runs and put back after.
set spacing_rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![is_touched_name [$net getName]]} {
        dict set spacing_rules [$net getName] $rule
        $net setNonDefaultRule NULL
    }
}

# nets named by each marker of a router report, as database nets
proc markers {report} {
    set found {}
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set nets {}
            foreach source $sources {
                if {![string match net:* $source]} {
                    continue
                }
                set name [string range $source 4 end]
                set net [$::block findNet $name]
                if {$net eq "NULL"} {
                    set sta_net [get_nets -quiet [string map {\\ ""} $name]]
                    if {$sta_net eq ""} {
                        error "$report names an unknown net $name"
                    }
                    set net [sta::sta_to_db_net $sta_net]
                }
                lappend nets $net
            }
            lappend found $nets
        }
    }
    close $channel
    return $found
}


# An untouched net that blocks a touched one (a short at a repeater, or a pin the router can no
# longer reach, DRT-1231) loses its wires too, gets its guides back, and the router runs again.
# The router can't mend an untouched net, so it stops after a few passes in each round.
set extra {}
for {set round 1} {1} {incr round} {
    set drc $reports/eco_drc_$round.rpt
    set blocked {}
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        set lines [lsearch -all -inline [split $output "\n"] {*DRT-1231*}]
        foreach word [regexp -all -inline {[^\s'",:]+} [lindex $lines end]] {
            set net [$block findNet $word]
            set pin [string last / $word]
            if {$net eq "NULL" && $pin > 0} {
                set inst [$block findInst [string range $word 0 [expr {$pin - 1}]]]
                if {$inst ne "NULL"} {
                    set iterm [$inst findITerm [string range $word [expr {$pin + 1}] end]]
                    if {$iterm ne "NULL"} {
                        set net [$iterm getNet]
                    }
                }
            }
            if {$net ne "NULL" && ![$net isSpecial] && ![is_touched $net]} {
                lappend blocked [$net getName]
            }
        }
        if {[llength $blocked] == 0} {
            error "detailed route failed in round $round: $message"
        }
    } else {
        foreach nets [markers $drc] {
            set others {}
            set near 0
            foreach net $nets {
                if {[is_touched $net]} {
                    set near 1
                } elseif {![$net isSpecial]} {
                    lappend others [$net getName]
                }
            }
            if {$near} {
                lappend blocked {*}$others
            }
        }
        set blocked [lsort -unique $blocked]
    }
    if {[llength $blocked] == 0} {
        break
    }
    if {$round == $::env(ECO_ROUTE_ROUNDS)} {
        error "round $round still blocked by [join $blocked {, }]"
    }
    puts "eco: round $round blocked by [join $blocked {, }]; they are routed again"
    foreach name $blocked {
        route_again [$block findNet $name]
        lappend extra $name
        lappend touched $name
    }
}
file copy -force $drc $reports/eco_drc.rpt
dict for {name rule} $spacing_rules {
    [$block findNet $name] setNonDefaultRule $rule
}

# Markers left on untouched nets alone were there before the ECO (see the run record); one on a
# touched net fails the stage.
set left {}
foreach nets [markers $drc] {
    set names {}
    foreach net $nets {
        if {[is_touched $net]} {
            write_db $build_dir/9_eco_route_failed.odb
            error "a marker of $drc names the touched net [$net getName]"
        }
        lappend names [$net getName]
    }
    lappend left $names
}
puts "eco: [llength $left] router markers on untouched nets alone"
check_antennas -report_file $reports/eco_antennas.rpt

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# every released cell where it was, except fill that gave way
set moved {}
set gave_way {}
foreach name [lsort [dict keys $released]] {
    set inst [$block findInst $name]
    set now ""
    if {$inst ne "NULL"} {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    if {$now eq [dict get $released $name]} {
        continue
    }
    if {[string match FILLER* [lindex [dict get $released $name] 0]]} {
        lappend gave_way "$name [dict get $released $name]"
    } else {
        lappend moved $name
    }
}
if {[llength $moved] > 0} {
    error "released cells moved or changed: [join $moved {, }]"
}
set new_fill {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] && [[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend new_fill "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
}

# plan and record
set channel [open $reports/eco_plan.txt w]
puts $channel "net driver driver_cell driver_x driver_y loads routed_um wire_ff worst_ps far_loads repeater cell x y far_um far_ff placed_x placed_y"
foreach entry $plan {
    lassign $entry name driver master origin loads length wire worst far_pins buffer cell site far_length far_cap
    set inst [$block findInst $buffer]
    lassign [$inst getLocation] x y
    puts $channel [format "%s %s %s %.1f %.1f %d %.1f %.1f %.1f %s %s %s %.1f %.1f %.1f %.1f %.1f %.1f" \
        $name $driver $master {*}$origin $loads $length $wire $worst [join $far_pins ,] $buffer $cell \
        {*}$site $far_length $far_cap [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $channel
set channel [open $reports/eco_fill_gave_way.txt w]
puts $channel [join $gave_way "\n"]
close $channel
set channel [open $reports/eco_fill_added.txt w]
puts $channel [join [lsort $new_fill] "\n"]
close $channel
set channel [open $reports/eco_in_the_way.txt w]
puts $channel [join [lsort $extra] "\n"]
close $channel
set channel [open $reports/eco_markers_left.txt w]
puts $channel [join $left "\n"]
close $channel
set channel [open $reports/eco_rerouted.txt w]
puts $channel [join [lsort -unique $touched] "\n"]
close $channel
puts "eco: [llength $plan] repeaters, [llength [lsort -unique $touched]] nets routed again\
    ([llength $extra] of them in the way), [llength $gave_way] fill cells gave way\
    and [llength $new_fill] were placed"

write_db $build_dir/9_eco_route.odb
