set block [ord::get_db_block]

# chain ports: every scan_out that the rtl ties low
set chain_ports {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set drivers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[[$iterm getInst] getMaster] getName]
        }
    }
    if {[llength $drivers] == 1 && [string match TIELO* [lindex $drivers 0]]} {
        lappend chain_ports $index
    }
}
if {[llength $chain_ports] == 0} {
    error "no scan_out port is tied low, so there is no chain to stitch"
}

# scan edge and the distance of each flop along it and away from it
set die [$block getDieArea]
set pin_x 0.0
set pin_y 0.0
foreach index $chain_ports {
    set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $chain_ports]}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $chain_ports]}]
}
set edge_distance [dict create \
    west [expr {$pin_x - [$die xMin]}] east [expr {[$die xMax] - $pin_x}] \
    south [expr {$pin_y - [$die yMin]}] north [expr {[$die yMax] - $pin_y}]]
set scan_edge [lindex [lsort -real -stride 2 -index 1 $edge_distance] 0]

proc edge_position {x y} {
    switch $::scan_edge {
        west {return [list $y [expr {$x - [$::die xMin]}]]}
        east {return [list $y [expr {[$::die xMax] - $x}]]}
        south {return [list $x [expr {$y - [$::die yMin]}]]}
        north {return [list $x [expr {[$::die yMax] - $y}]]}
    }
}

set port_order {}
foreach index $chain_ports {
    set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    lassign [edge_position [$box xMin] [$box yMin]] along
    lappend port_order [list $index $along]
}
set port_order [lsort -real -index 1 $port_order]

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "[$inst getName] already has its SI connected"
    }
    lassign [$inst getLocation] x y
    lassign [edge_position $x $y] along away
    lappend flops [list $inst $along $away]
}
set flop_count [llength $flops]
set chain_count [llength $chain_ports]
if {$flop_count > 300 * $chain_count} {
    error "$flop_count scan flops do not fit $chain_count chains of 300"
}

# Cut the flops into strips across the scan edge, one a chain, with lengths that differ
# by one at most. Each chain runs away from the edge in one half of its strip and back
# in the other, so that both of its ends lie near the scan pins.
set flops [lsort -real -index 1 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    set half [expr {$length / 2}]
    set outward [lsort -real -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set inward [lsort -real -decreasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach flop [concat $outward $inward] {
        lappend order [lindex $flop 0]
    }
    lappend chains $order
    incr start $length
}

# reset synchronizers
proc single_input {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        incr inputs [$iterm isInputSignal]
    }
    return [expr {$inputs == 1}]
}

# input pins that a net reaches through buffers and inverters
proc sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![single_input $inst]} {
            lappend pins $iterm
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pins {*}[sinks [$output getNet]]
            }
        }
    }
    return $pins
}

proc scan_flop_input {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SI] ne "NULL"}]
}

# The first stage of a reset synchronizer must feed its second stage and nothing else, so the
# second stage is moved to follow it on its chain, which can leave that chain two flops longer
# than another. A chain therefore never ends on a first stage.
foreach pin [sinks [[$block findBTerm rst_n] getNet]] {
    if {![scan_flop_input $pin]} {
        continue
    }
    set first [$pin getInst]
    set loads [sinks [[$first findITerm QN] getNet]]
    if {[llength $loads] != 1 || ![scan_flop_input [lindex $loads 0]]} {
        continue
    }
    set second [[lindex $loads 0] getInst]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lset chains $chain [lsearch -all -inline -not -exact [lindex $chains $chain] $second]
    }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set position [lsearch -exact [lindex $chains $chain] $first]
        if {$position >= 0} {
            lset chains $chain [linsert [lindex $chains $chain] [expr {$position + 1}] $second]
        }
    }
    puts "synchronizer stage [$first getName] is followed by [$second getName]"
}

# stitch, and drive each scan_out from its last flop through a buffer in place of the tie
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(CELL_SUFFIX)]
set rows {}
foreach chain $chains port $port_order {
    set index [lindex $port 0]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $chain {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
    }

    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set ties [$port_net getITerms]
    if {[llength $ties] != 1} {
        error "scan_out\[$index\] shares its tie net with [expr {[llength $ties] - 1}] loads"
    }
    odb::dbInst_destroy [[lindex $ties 0] getInst]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED

    # every SDFH stage inverts, so a chain of odd length inverts end to end
    set length [llength $chain]
    set polarity [expr {$length % 2 ? "inverting" : "noninverting"}]
    lappend rows [list $index $length $polarity]
}

set chain_report [open $::env(BUILD_DIR)/reports/scan_chains.rpt w]
puts $chain_report [format "%-12s %-13s %6s  %s" scan_in scan_out flops polarity]
foreach row [lsort -integer -index 0 $rows] {
    lassign $row index length polarity
    puts $chain_report [format "%-12s %-13s %6d  %s" "scan_in\[$index\]" "scan_out\[$index\]" $length $polarity]
}
close $chain_report
puts "scan chains: $chain_count, $flop_count flops, on the $scan_edge edge"

detailed_placement
check_placement
