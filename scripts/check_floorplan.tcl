# floorplan and scan targets of a placed level
# usage: openroad -exit -no_init scripts/check_floorplan.tcl with LEVEL, ODB and FLOW_SETTINGS in the environment

set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
set checks 0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc report {name ok text} {
    incr ::checks
    if {$ok} {
        puts "pass  $name: $text"
    } else {
        incr ::failures
        puts "FAIL  $name: $text"
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# instances by kind
set macros {}
set blocks {}
set cell_area 0.0
set scan_flops 0
set plain_flops 0
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]

    # Spare cells stay out of the utilization and the flop counts, so that both compare with
    # release 1.2, which had none.
    if {[string match spare_* [$inst getName]]} {
        incr spare_cells
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    if {[$master isBlock]} {
        if {[string match fakeram* [$master getName]] || [string match fakeregfile* [$master getName]]} {
            lappend macros $inst
        } else {
            lappend blocks $inst
        }
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_SPACER}} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match SDF* $name]} {
        incr scan_flops
    } elseif {[string match DFF* $name]} {
        incr plain_flops
    }
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# the edge that a port's pin lies on
proc side_of {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        return none
    }
    set box [[lindex $pins 0] getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    set tolerance 0.5
    if {$y1 >= $die_y1 - $tolerance} { return [list north [expr {($x0 + $x1) / 2}]] }
    if {$y0 <= $die_y0 + $tolerance} { return [list south [expr {($x0 + $x1) / 2}]] }
    if {$x1 >= $die_x1 - $tolerance} { return [list east [expr {($y0 + $y1) / 2}]] }
    if {$x0 <= $die_x0 + $tolerance} { return [list west [expr {($y0 + $y1) / 2}]] }
    return [list inside 0]
}

# a macro's signal pins face the middle of the core
proc pins_face_middle {inst} {
    global core_x0 core_x1
    lassign [box_of $inst] x0 y0 x1 y1
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            continue
        }
        set sum [expr {$sum + [um $x]}]
        incr count
    }
    if {$count == 0} {
        return 0
    }
    set pin_x [expr {$sum / $count}]
    set middle [expr {($core_x0 + $core_x1) / 2}]
    set centre [expr {($x0 + $x1) / 2}]
    return [expr {($pin_x - $centre) * ($middle - $centre) > 0}]
}

# utilization
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "core %.2f x %.2f um, cells, taps and macros %.1f um2" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $cell_area]
if {$spare_cells > 0} {
    puts [format "spare cells %d, %.1f um2 apart from the utilization, which they would raise to %.1f%%" \
        $spare_cells $spare_area [expr {100.0 * ($cell_area + $spare_area) / $core_area}]]
}

# expected values per level
if {$level eq "fic_slice"} {
    report utilization [expr {$utilization >= 52.0 && $utilization <= 58.0}] [format "%.1f%% (54.2%% planned, 52 to 58 accepted before repair)" $utilization]

    report macro_count [expr {[llength $macros] == 4}] "[llength $macros] counter macros"
    foreach inst $macros {
        set name [$inst getName]
        lassign [box_of $inst] x0 y0 x1 y1
        set west [expr {abs($x0 - $core_x0) < 0.5}]
        set east [expr {abs($x1 - $core_x1) < 0.5}]
        report macro_edge/$name [expr {$west || $east}] [format "x %.2f to %.2f, core %.2f to %.2f" $x0 $x1 $core_x0 $core_x1]
        set orient [$inst getOrient]
        set expected [expr {$west ? "MY" : "R0"}]
        report macro_orientation/$name [expr {$orient eq $expected}] "$orient, $expected expected"
        report macro_pins/$name [pins_face_middle $inst] "signal pins face the middle of the core"
        set halo [$inst getHalo]
        report macro_keepout/$name [expr {$halo ne "NULL"}] [expr {$halo ne "NULL" ? "halo set" : "no halo"}]
    }
    set spine_ok 0
    foreach inst $macros {
        lassign [box_of $inst] x0 y0 x1 y1
        if {abs($y0 - $core_y0) < 0.5} {
            incr spine_ok
        }
    }
    report macro_spine [expr {$spine_ok == 2}] "$spine_ok macros flush with the spine edge, 2 expected"

    set width [expr {$die_x1 - $die_x0}]
    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [side_of $bterm] side place
        if {[string match lnk_* $name]} {
            if {$side ne "north"} { lappend wrong "$name:$side" }
        } elseif {$side ne "south"} {
            lappend wrong "$name:$side"
        } elseif {$place < $die_x0 + $width / 3.0 || $place > $die_x0 + 2.0 * $width / 3.0} {
            lappend wrong "$name:outside_middle_third"
        } elseif {$name in {clk rst_n} && abs($place - ($die_x0 + $width / 2.0)) > 0.1 * $width} {
            lappend wrong "$name:off_centre"
        }
    }
    report pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] misplaced: [lrange $wrong 0 9]"
    set chains 16
} elseif {$level eq "fic_top"} {
    report slice_count [expr {[llength $blocks] == 4}] "[llength $blocks] slice instances"
    set places {}
    foreach inst $blocks {
        dict set places [$inst getName] [box_of $inst]
        set orient [$inst getOrient]
        set south [expr {[lindex [box_of $inst] 1] < ($die_y0 + $die_y1) / 2}]
        set expected [expr {$south ? "MX" : "R0"}]
        report slice_orientation/[$inst getName] [expr {$orient eq $expected}] "$orient, $expected expected"
    }
    foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3} {
        if {[dict exists $places $west] && [dict exists $places $east]} {
            set channel [expr {[lindex [dict get $places $east] 0] - [lindex [dict get $places $west] 2]}]
            report channel/$west-$east [expr {$channel >= 0 && $channel <= 12.0}] [format "%.2f um, at most 12" $channel]
        }
    }
    report macro_count [expr {[llength $macros] == 4}] "[llength $macros] per-source macros"
    foreach inst $macros {
        report macro_pins/[$inst getName] [pins_face_middle $inst] "signal pins face the middle of the die"
    }
    set spine_y0 [expr {1e9}]
    set spine_y1 [expr {-1e9}]
    foreach inst $macros {
        lassign [box_of $inst] x0 y0 x1 y1
        set spine_y0 [expr {min($spine_y0, $y0)}]
        set spine_y1 [expr {max($spine_y1, $y1)}]
    }
    if {[dict exists $places u_slice0] && [dict exists $places u_slice2]} {
        set spine_y0 [lindex [dict get $places u_slice2] 3]
        set spine_y1 [lindex [dict get $places u_slice0] 1]
    }
    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [side_of $bterm] side place
        if {[regexp {^lnk_(valid|sop)\[(\d+)\]$} $name -> kind link] || [regexp {^lnk_data\[(\d+)\]$} $name -> bit]} {
            if {![info exists link]} { set link [expr {$bit / 64}] }
            set expected [expr {$link < 8 ? "north" : "south"}]
            if {$side ne $expected} { lappend wrong "$name:$side" }
            unset link
        } elseif {$name in {clk lnk_tag_clear}} {
            if {$side ne "north"} { lappend wrong "$name:$side" }
        } elseif {[string match vrd_* $name]} {
            if {$side ne "east"} { lappend wrong "$name:$side" }
        } elseif {$side ne "west"} {
            lappend wrong "$name:$side"
        } elseif {$place < $spine_y0 || $place > $spine_y1} {
            lappend wrong "$name:outside_spine"
        }
    }
    report pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] misplaced: [lrange $wrong 0 9]"
    set chains 8
} else {
    puts "FAIL  level: unknown level $level"
    exit 1
}

# scan chains: traced where stitched, else held to their capacity
set stitched 0
set longest 0
for {set chain 0} {$chain < 72} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set seen {}
    while {$net ne "NULL" && $length <= 400} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set flop [$iterm getInst]
                if {[dict exists $seen [$flop getName]]} {
                    break
                }
                dict set seen [$flop getName] 1
                incr length
                foreach output [$flop getITerms] {
                    if {[[$output getMTerm] getName] in {QN Q}} {
                        set next [$output getNet]
                    }
                }
                break
            }
        }
        set net $next
    }
    if {$length > 0} {
        incr stitched
        set longest [expr {max($longest, $length)}]
        report chain/$chain [expr {$length <= 300}] "$length flops, at most 300"
    }
}
if {$stitched == 0} {
    set per_chain [expr {int(ceil(double($scan_flops + $plain_flops) / $chains))}]
    report chain_capacity [expr {$per_chain <= 300}] "chains not stitched yet: $scan_flops scan and $plain_flops plain flops over $chains chains give $per_chain a chain, at most 300"
    report scan_flops [expr {$plain_flops == 0}] "$plain_flops flops without scan"
}

# routing layers of the flow's settings
set settings [open $::env(FLOW_SETTINGS)]
set text [read $settings]
close $settings
set top_layer [expr {$level eq "fic_slice" ? "M6" : "M7"}]
report routing_layers [regexp "MAX_ROUTING_LAYER\\s+$top_layer\\M" $text] "the flow's top signal layer is $top_layer"

puts "$checks checks, $failures failed"
exit [expr {$failures > 0}]
