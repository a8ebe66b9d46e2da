# The slice abstract obstructs M1 to M6 over the whole slice, its own edge pins included, so
# the top could reach a pin only from M7. Each pin edge gets a strip cut out of the obstruction
# on the pins' layer and on the two layers below it, where the vias at the pin ends land. The
# obstruction counts as wide metal, which needs 0.072 um of spacing on M3 to M5, so each strip
# runs two pitches past the pin row: beyond its end pins, beyond the pins' inner ends on the
# pins' layer, and beyond the slice edge on the layers below. The slice's own metal in a strip
# stays obstructed, except the pins and the metal of a pin's own net in line with it.
read_db $::env(SLICE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc clip {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] \
        [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# rectangle a less rectangle b, as up to four rectangles
proc subtract {a b} {
    if {![overlaps $a $b]} {
        return [list $a]
    }
    lassign $a ax0 ay0 ax1 ay1
    lassign [clip $a $b] cx0 cy0 cx1 cy1
    set pieces {}
    foreach piece [list \
        [list $ax0 $ay0 $ax1 $cy0] [list $ax0 $cy1 $ax1 $ay1] \
        [list $ax0 $cy0 $cx0 $cy1] [list $cx1 $cy0 $ax1 $cy1]] {
        lassign $piece x0 y0 x1 y1
        if {$x1 > $x0 && $y1 > $y0} {
            lappend pieces $piece
        }
    }
    return $pieces
}

# signal pins by layer and edge
set pins {}
set spans {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lassign $rect x0 y0 x1 y1
            if {$y0 == 0} {
                set edge south
                set along [list $x0 $x1]
                set depth $y1
            } elseif {$y1 == $height} {
                set edge north
                set along [list $x0 $x1]
                set depth [expr {$height - $y0}]
            } elseif {$x0 == 0} {
                set edge west
                set along [list $y0 $y1]
                set depth $x1
            } elseif {$x1 == $width} {
                set edge east
                set along [list $y0 $y1]
                set depth [expr {$width - $x0}]
            } else {
                error "pin [$bterm getName] is off the slice edge"
            }
            set layer [[$box getTechLayer] getName]
            dict lappend pins $layer [list [[$bterm getNet] getName] $rect]
            set key [list $layer $edge]
            if {[dict exists $spans $key]} {
                lassign [dict get $spans $key] low high deepest
                set along [list [expr {min($low, [lindex $along 0])}] [expr {max($high, [lindex $along 1])}]]
                set depth [expr {max($deepest, $depth)}]
            }
            dict set spans $key [list {*}$along $depth]
        }
    }
}

# strips on each pin edge
set tech [[ord::get_db] getTech]
set strips {}
dict for {key span} $spans {
    lassign $key pin_layer edge
    lassign $span low high pin_depth
    set pin_level [[$tech findLayer $pin_layer] getRoutingLevel]
    set pitch [[$tech findLayer $pin_layer] getPitch]
    set low [expr {$low - 2 * $pitch}]
    set high [expr {$high + 2 * $pitch}]
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level == 0 || $level > $pin_level || $level < $pin_level - 2} {
            continue
        }
        set depth [expr {2 * $pitch + ($level == $pin_level ? $pin_depth : 0)}]
        switch $edge {
            south {set strip [list $low 0 $high $depth]}
            north {set strip [list $low [expr {$height - $depth}] $high $height]}
            west {set strip [list 0 $low $depth $high]}
            east {set strip [list [expr {$width - $depth}] $low $width $high]}
        }
        dict lappend strips [$layer getName] $strip
        puts "[$layer getName] $edge: [microns [lindex $strip 0]] [microns [lindex $strip 1]]\
            [microns [lindex $strip 2]] [microns [lindex $strip 3]] um opened"
    }
}

# slice metal in the strips: signal and supply wires and vias
set kept {}
set edge_pins [concat {*}[dict values $pins]]
proc keep {layer rect net} {
    global strips edge_pins kept
    if {![dict exists $strips $layer]} {
        return
    }
    foreach strip [dict get $strips $layer] {
        if {![overlaps $rect $strip]} {
            continue
        }
        set own 0
        foreach pin $edge_pins {
            lassign $pin pin_net pin_rect
            if {$pin_net eq $net && [overlaps [list [lindex $rect 0] 0 [lindex $rect 2] 1] \
                                         [list [lindex $pin_rect 0] 0 [lindex $pin_rect 2] 1]]} {
                set own 1
            }
        }
        if {!$own} {
            dict lappend kept $layer [clip $rect $strip]
        }
    }
}

# a via's own shapes, placed where its outline lies
proc via_shapes {via rect net} {
    set boxes [$via getBoxes]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set dx [expr {[lindex $rect 0] - $x0}]
    set dy [expr {[lindex $rect 1] - $y0}]
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
            keep [$layer getName] [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]] $net
        }
    }
}

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set walker [odb::dbWirePathItr]
        $walker begin $wire
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {![$shape isVia]} {
                    keep [[$shape getTechLayer] getName] $rect [$net getName]
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                via_shapes $via $rect [$net getName]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {![$box isVia]} {
                keep [[$box getTechLayer] getName] $rect [$net getName]
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            via_shapes $via $rect [$net getName]
        }
    }
}

# macro and cell shapes on a strip layer keep their whole outline
foreach inst [$block getInsts] {
    set outline [$inst getBBox]
    set rect [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
    set layers {}
    foreach obstruction [[$inst getMaster] getObstructions] {
        lappend layers [[$obstruction getTechLayer] getName]
    }
    foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                lappend layers [[$geometry getTechLayer] getName]
            }
        }
    }
    foreach layer [lsort -unique $layers] {
        keep $layer $rect [$inst getName]
    }
}
dict for {layer rects} $kept {
    puts "$layer: [llength $rects] shapes of slice metal inside the strips stay obstructed"
}

# new obstruction section
set handle [open $::env(SLICE_ABSTRACT)]
set lines [split [read $handle] "\n"]
close $handle
set output {}
set rewritten {}
set in_obstruction 0
set layer ""
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
        set in_obstruction 0
    } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
        set layer [lindex $words 1]
    } elseif {$in_obstruction && [lindex $words 0] eq "RECT" && [dict exists $strips $layer]} {
        set rects [list [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]]
        foreach strip [dict get $strips $layer] {
            set pieces {}
            foreach rect $rects {
                lappend pieces {*}[subtract $rect $strip]
            }
            set rects $pieces
        }
        if {[dict exists $kept $layer] && ![dict exists $rewritten $layer]} {
            lappend rects {*}[dict get $kept $layer]
        }
        dict set rewritten $layer 1
        foreach rect $rects {
            lappend output "     RECT  [join [lmap value $rect {microns $value}] { }] ;"
        }
        continue
    }
    lappend output $line
}
foreach layer [dict keys $strips] {
    if {![dict exists $rewritten $layer]} {
        error "the abstract has no obstruction on $layer"
    }
}

set handle [open $::env(SLICE_TRIMMED) w]
puts -nonewline $handle [join $output "\n"]
close $handle
