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

source eco/bist_gate_find.tcl

# New gates go to the free site nearest their register where the rows above and below are also
# free over the gate and a margin on either side, so that the router reaches its pins past no
# released pin wiring. Fill counts as free and gives way where a gate goes.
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

proc is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

set taken {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        continue
    }
    set box [$inst getBBox]
    set y [expr {$first_y + (([$box yMin] - $first_y) / $row_height) * $row_height}]
    for {} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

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

set master [[ord::get_db] findMaster $::env(ECO_GATE)]
if {$master eq "NULL"} {
    error "no cell $::env(ECO_GATE)"
}
set cell_width [$master getWidth]
set reach [expr {round($::env(ECO_SEARCH_UM) * $dbu)}]
set sites {}
foreach entry $plan {
    lassign $entry link flop
    lassign [centre [$flop getBBox]] target_x target_y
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
        error "no free site within $::env(ECO_SEARCH_UM) um of [$flop getName]"
    }
    lassign $best x y
    dict lappend taken $y [list $x [expr {$x + $cell_width}]]
    dict set sites $link $best
}

# every cell as released, fill included
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# fill under the new gates
set gave_way {}
dict for {link site} $sites {
    lassign $site x y
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] == $y && [$box xMax] > $x && [$box xMin] < $x + $cell_width} {
            dict set gave_way [$inst getName] [dict get $released [$inst getName]]
            odb::dbInst_destroy $inst
        }
    }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# bist_en leaves the register inputs
set touched [list [[$bist_pin getNet] getName] [[$reset_pin getNet] getName]]
set reset_net [$reset_pin getNet]
$bist_pin disconnect
$bist_pin connect $reset_net

# one OR gate a link, on the inverted beat and bist_en
set added {}
foreach entry $plan {
    lassign $entry link flop output loads scan
    lassign [dict get $sites $link] x y orient
    set name eco_beat_gate_$link
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $output
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [$inst findITerm Y] connect $net

    # bist_en from the nearest net of its tree
    set pin [centre [[$inst findITerm B] getBBox]]
    set nearest ""
    set distance Inf
    foreach candidate $bist_nets {
        foreach iterm [$candidate getITerms] {
            set length [manhattan $pin [centre [$iterm getBBox]]]
            if {$length < $distance} {
                set nearest $candidate
                set distance $length
            }
        }
    }
    [$inst findITerm B] connect $nearest
    lappend touched [$output getName] [$net getName] [$nearest getName]
    lappend added [list $name $link [$flop getName] [$output getName] [llength $loads] [llength $scan] \
        [$nearest getName] [expr {double($distance) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set touched [lsort -unique $touched]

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

foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

proc is_touched {net} {
    return [expr {[lsearch -exact $::touched [$net getName]] >= 0}]
}

# The router routes every net that has guides, so the untouched nets' guides are set aside and
# only given back to a net that has to be routed again.
set set_aside {}
foreach net [$block getNets] {
    if {[is_touched $net]} {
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

# The rule of the clock nets is taken off while the router runs and put back after, because a
# marker of released clock wiring against it would keep the router passing to its limit.
set spacing_rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![is_touched $net]} {
        dict set spacing_rules [$net getName] $rule
        $net setNonDefaultRule NULL
    }
}

# nets named by each marker of a router report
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

# An untouched net that blocks a touched one (a short, or a pin without access point, DRT-1231)
# loses its wires too, gets its guides back, and the router runs again.
set extra {}
for {set round 1} {1} {incr round} {
    set drc $reports/eco_drc_$round.rpt
    set blocked {}
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        set lines_1231 [lsearch -all -inline [split $output "\n"] {*DRT-1231*}]
        foreach word [regexp -all -inline {[^\s'",:]+} [lindex $lines_1231 end]] {
            set net [$block findNet $word]
            set slash [string last / $word]
            if {$net eq "NULL" && $slash > 0} {
                set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
                if {$inst ne "NULL"} {
                    set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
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

# a marker on a touched net fails the stage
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
check_antennas -report_file $reports/eco_antennas.rpt

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# every released cell where it was, except fill that gave way
set moved {}
foreach name [lsort [dict keys $released]] {
    if {[dict exists $gave_way $name]} {
        continue
    }
    set inst [$block findInst $name]
    set now ""
    if {$inst ne "NULL"} {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    if {$now ne [dict get $released $name]} {
        lappend moved $name
    }
}
if {[llength $moved] > 0} {
    error "released cells moved or changed: [join $moved {, }]"
}
set new_fill {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_fill $inst] && (![dict exists $released $name] || [dict exists $gave_way $name])} {
        lappend new_fill "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
}

# plan and record
set channel [open $reports/eco_plan.txt w]
puts $channel "gate link register inverted_beat loads scan_loads bist_net bist_um x y"
foreach entry $added {
    puts $channel [format "%s %s %s %s %d %d %s %.2f %.3f %.3f" {*}$entry]
}
close $channel
set channel [open $reports/eco_fill_gave_way.txt w]
dict for {name cell} $gave_way {
    puts $channel "$name $cell"
}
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
foreach entry $added {
    lassign $entry name link flop output loads scan nearest distance x y
    puts [format "eco: %s on %s at %.3f, %.3f um takes %d loads of %s, bist_en from %s" \
        $name $flop $x $y $loads $output $nearest]
}
puts "eco: [llength $added] cells added, [llength [lsort -unique $touched]] nets routed again\
    ([llength $extra] of them in the way): [join [lsort -unique $touched] {, }]"
puts "eco: [llength $left] router markers left, none on a touched net;\
    [dict size $gave_way] fill cells gave way and [llength $new_fill] were placed"

write_db $build_dir/9_eco_route.odb
