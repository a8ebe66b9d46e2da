set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_$::env(CELL_SUFFIX)]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc round_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# area to place
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 4} {
    error "expected four counter macros, found [llength $macros]"
}
set by_name {}
foreach inst $macros {
    dict set by_name [$inst getName] $inst
}
set macros {}
foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend macros [dict get $by_name $name]
}

set macro_master [[lindex $macros 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]

# core for the utilization target, taps included
set utilization $::env(CORE_UTILIZATION)
set tap_distance 25.0
set tap_area [expr {[um [$tap_master getWidth]] * [um [$tap_master getHeight]]}]
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
for {set pass 0} {$pass < 4} {incr pass} {
    set taps [expr {($side / $row_height) * (2 + $side / (2 * $tap_distance))}]
    set side [expr {sqrt(($cell_area + $macro_area + $taps * $tap_area) / $utilization)}]
}

# Width on the site and M5 track grids, height on the row and M4 track grids, so that
# the macros' pins land on tracks. The macro columns keep 40 rows above them at least.
set core_width [round_up $side 0.432]
set core_height [round_up [expr {max($side, 2 * $macro_height + 10.8)}] 2.16]
set margin 2.16
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
puts [format "core %.3f x %.3f um for %.1f um2 of cells and %.1f um2 of macros" \
    $core_width $core_height $cell_area $macro_area]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# counter macros
# Two columns of two, flush with the west, east and spine (south) edges. The kit's macro has its
# pins on its west edge, so the west column is mirrored to face its pins to the logic in the middle.
# The upper macro of a column stands one grid step (2.16 um) above the lower one. Abutted, the
# wire to the upper macro's lowest pin (rd_out[0]) breaks M4 spacing to the lower macro's obstruction.
set west_x $core_x0
set east_x [expr {$core_x1 - $macro_width}]
set upper_y [expr {$core_y0 + $macro_height + 2.16}]
set slots [list \
    [list $west_x $core_y0 MY] \
    [list $west_x $upper_y MY] \
    [list $east_x $core_y0 R0] \
    [list $east_x $upper_y R0]]

# Keep-outs leave a routing channel round each macro. A soft blockage along the pin edge keeps
# global placement out of it, so that the hold buffers of the macro inputs can be legalized there later.
set halo 1.08
set pin_strip 2.16
foreach inst $macros slot $slots {
    lassign $slot x y orient
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    $inst setHalo [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo] 0
    if {$orient eq "MY"} {
        set strip_x0 [expr {$x + $macro_width + $halo}]
    } else {
        set strip_x0 [expr {$x - $halo - $pin_strip}]
    }
    set strip [odb::dbBlockage_create $block [dbu $strip_x0] [dbu $y] \
        [dbu [expr {$strip_x0 + $pin_strip}]] [dbu [expr {$y + $macro_height}]]]
    $strip setSoft
    puts [format "%s at %.3f %.3f %s" [$inst getName] $x $y $orient]
}

# pins
proc snap_to_track {x} {
    return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}

proc place_edge_pins {names x_start pitch y} {
    set x $x_start
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list [snap_to_track $x] $y] \
            -pin_size {0.024 0.24} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

proc port_names {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc pitch_for {count width} {
    return [expr {max(2, floor($width / $count / 0.048)) * 0.048}]
}

# links on the outer (north) edge, in link order from the west
set link_pins {}
for {set link 0} {$link < 4} {incr link} {
    lappend link_pins "lnk_valid\[$link\]" "lnk_sop\[$link\]"
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend link_pins "lnk_data\[[expr {64 * $link + $bit}]\]"
    }
}
set pitch [pitch_for [llength $link_pins] $core_width]
set start [expr {($core_x0 + $core_x1) / 2 - $pitch * ([llength $link_pins] - 1) / 2}]
place_edge_pins $link_pins $start $pitch [expr {$die_y1 - 0.12}]

# spine (south) edge, middle third, with clk and rst_n at its centre
set west_pins {}
foreach pattern {sreg_* bist_* scan_en tag_clear} {
    lappend west_pins {*}[port_names $pattern]
}
set east_pins {}
foreach pattern {dsc_* res_* scan_in* scan_out*} {
    lappend east_pins {*}[port_names $pattern]
}
set centre [expr {$die_x1 / 2}]
set half [expr {$die_x1 / 6 - 0.5}]
set count [expr {max([llength $west_pins], [llength $east_pins]) + 1}]
set pitch [pitch_for $count $half]
place_edge_pins {clk rst_n} $centre $pitch 0.12
place_edge_pins $east_pins [expr {$centre + 2 * $pitch}] $pitch 0.12
place_edge_pins [lreverse $west_pins] [expr {$centre - $pitch}] [expr {-$pitch}] 0.12

set placed [llength [concat $link_pins $west_pins $east_pins {clk rst_n}]]
set ports [llength [port_names *]]
if {$placed != $ports} {
    error "$placed of $ports ports have a place on the slice edge"
}

# taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_$::env(CELL_SUFFIX) \
    -endcap_master TAPCELL_ASAP7_75t_$::env(CELL_SUFFIX) \
    -halo_width_x $halo -halo_width_y $halo
