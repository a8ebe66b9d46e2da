lassign $argv limit top_netlist slice_netlist

proc count_flavours {netlist} {
    set counts [dict create R 0 L 0 SL 0]
    set handle [open $netlist]
    while {[gets $handle line] >= 0} {
        # fill, decap and tap cells carry no logic and are left out of the share
        if {[regexp {^\s*(\S+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(} $line -> master flavour]} {
            if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
                dict incr counts $flavour
            }
        }
    }
    close $handle
    return $counts
}

set failures 0
set flat [dict create R 0 L 0 SL 0]
foreach {level netlist copies} [list fic_top $top_netlist 1 fic_slice $slice_netlist 4] {
    if {![file exists $netlist]} {
        puts "slvt: missing netlist $netlist"
        exit 1
    }
    set counts [count_flavours $netlist]
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    if {$cells == 0} {
        puts "slvt: no standard cells in $netlist"
        exit 1
    }
    dict for {flavour count} $counts {
        dict incr flat $flavour [expr {$copies * $count}]
    }
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    puts [format "%-10s %6d cells, SLVT %5d (%.1f%%), LVT %5d, RVT %5d" $level $cells \
        [dict get $counts SL] $share [dict get $counts L] [dict get $counts R]]
    incr failures [expr {$share > $limit}]
}
set cells [tcl::mathop::+ {*}[dict values $flat]]
set share [expr {100.0 * [dict get $flat SL] / $cells}]
puts [format "flat       %6d cells, SLVT %.1f%%, at most %s%%" $cells $share $limit]
incr failures [expr {$share > $limit}]
exit [expr {$failures > 0}]
