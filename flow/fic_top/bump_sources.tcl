source flow/scripts/load.tcl

read_views
read_db $::env(BUMP_SOURCE)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# Bump grid: 50 um a rail, VSS half a pitch east of VDD, one bump of each rail beside the
# centre of the spine, which lies between the inner edges of the two slice rows.
set pitch 50.0
set footprint 16.0
set step 2.0
set spine_low 0.0
set spine_high $die_y1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fic_slice"} {
        continue
    }
    set box [$inst getBBox]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {$y1 < $die_y1 / 2} {
        set spine_low [expr {max($spine_low, $y1)}]
    } else {
        set spine_high [expr {min($spine_high, $y0)}]
    }
}
set centre_x [expr {$die_x1 / 2}]
set centre_y [expr {($spine_low + $spine_high) / 2}]

set output [open $::env(BUMP_OUTPUT) w]
foreach net {VDD VSS} offset [list [expr {-$pitch / 4}] [expr {$pitch / 4}]] {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
                [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
        }
    }
    set first_x [expr {$centre_x + $offset - floor(($centre_x + $offset) / $pitch) * $pitch}]
    set first_y [expr {$centre_y - floor($centre_y / $pitch) * $pitch}]
    set lines {}
    for {set bump_x $first_x} {$bump_x < $die_x1} {set bump_x [expr {$bump_x + $pitch}]} {
        for {set bump_y $first_y} {$bump_y < $die_y1} {set bump_y [expr {$bump_y + $pitch}]} {
            set points {}
            foreach strap $straps {
                lassign $strap x y0 y1
                if {abs($x - $bump_x) > $footprint / 2} {
                    continue
                }
                set low [expr {max($y0, $bump_y - $footprint / 2)}]
                set high [expr {min($y1, $bump_y + $footprint / 2)}]
                for {set y $low} {$y <= $high} {set y [expr {$y + $step}]} {
                    lappend points [format {["M9", %.3f, %.3f]} $x $y]
                }
            }
            if {[llength $points]} {
                lappend lines "    [join $points {, }],"
            }
        }
    }
    puts $output [format "# %s: %d bumps, the one by the centre of the spine at %.2f, %.2f um" $net [llength $lines] \
        [expr {$centre_x + $offset}] $centre_y]
    puts $output "sources.$net = \["
    puts $output [join $lines "\n"]
    puts $output "\]"
}
close $output
