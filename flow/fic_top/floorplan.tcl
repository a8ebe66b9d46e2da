set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc on_grid {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

proc instances_of {master_name} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# Die from the slice outline. The north and south margins hold a row of link port
# buffers. Beside the slices the margin stays too narrow for a row, which would hold
# nothing but endcaps.
set slice_master [[ord::get_db] findMaster fic_slice]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set core_margin 0.54
set side_edge 1.08
set link_edge 2.16
set channel 10.8

# The register files block M2 and M4 across 33.6 um of the spine, and every east-west bus
# passes beside them. A 48.6 um spine leaves 7 um above and below each one, where 40.5 um
# overflowed at global route.
set spine 48.6

# Slices go on a grid shared by the sites and the M3 and M5 tracks (0.432 um) and by the
# rows and the M4 tracks (2.16 um), so that their pins land on the top's tracks.
set west_x [on_grid $side_edge 0.864 0.432]
set east_x [on_grid [expr {$west_x + $slice_width + $channel}] 0.864 0.432]
set south_y [on_grid $link_edge 0 2.16]
set north_y [on_grid [expr {$south_y + $slice_height + $spine}] 0 2.16]
set die_width [on_grid [expr {$east_x + $slice_width + $side_edge}] 0 0.054]
set die_height [on_grid [expr {$north_y + $slice_height + $link_edge}] 0 0.27]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, slice %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]

# slices, the south row flipped so that its link edge faces south
if {[instances_of fic_slice] ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
    error "expected slices u_slice0 to u_slice3, found [instances_of fic_slice]"
}
foreach {name x y orientation} [list \
    u_slice0 $west_x $north_y R0 \
    u_slice1 $east_x $north_y R0 \
    u_slice2 $west_x $south_y MX \
    u_slice3 $east_x $south_y MX] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
set spine_bottom [expr {$south_y + $slice_height}]
set spine_top $north_y
puts [format "spine %.3f um high, channels %.3f um wide" \
    [expr {$spine_top - $spine_bottom}] [expr {$east_x - $west_x - $slice_width}]]

# Register files in a row across the centre of the spine, RF0 and RF1 west of the update
# logic and RF2 and RF3 east of it. The kit's macro has its pins on its west edge, so the
# west pair is mirrored to face east. RF0 and RF3 face a pin-access channel at the back of
# RF1 and RF2.
set register_files [instances_of fakeregfile_128x64]
set expected {}
foreach number {0 1 2 3} {
    set name [lsearch -inline -regexp $register_files [format {rf_?%d\M|rf\\?\[%d\\?\]} $number $number]]
    if {$name eq ""} {
        error "no instance of fakeregfile_128x64 for RF$number among $register_files"
    }
    lappend expected $name
}
set rf_master [[ord::get_db] findMaster fakeregfile_128x64]
set rf_width [um [$rf_master getWidth]]
set rf_height [um [$rf_master getHeight]]
set update_width 60.0
set access_channel 10.8
set centre [expr {$die_width / 2}]
# on the rows and on the M4 tracks, which the macro pins are drawn on (2.16 um is common to both)
set rf_y [on_grid [expr {($spine_bottom + $spine_top - $rf_height) / 2}] 0 2.16]
set rf1_x [on_grid [expr {$centre - $update_width / 2 - $rf_width}] $core_margin 0.054]
set rf0_x [on_grid [expr {$rf1_x - $access_channel - $rf_width}] $core_margin 0.054]
set rf2_x [on_grid [expr {$centre + $update_width / 2}] $core_margin 0.054]
set rf3_x [on_grid [expr {$rf2_x + $rf_width + $access_channel}] $core_margin 0.054]
foreach name $expected x [list $rf0_x $rf1_x $rf2_x $rf3_x] orientation {MY MY R0 R0} {
    place_macro -macro_name $name -location [list $x $rf_y] -orientation $orientation -exact
    puts [format "%s at %.3f %.3f %s" $name $x $rf_y $orientation]
}

# One tie cell drives the 64 mask pins of each register file. It is the low-Vt tie, which the
# floorplan's own tie repair leaves alone, so the mask pins don't get 256 ties inside the halos.
set tie_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]
foreach name $expected number {0 1 2 3} {
    set tie [odb::dbInst_create $block $tie_master rf${number}_wmask_tie]
    set net [odb::dbNet_create $block rf${number}_wmask_high]
    [$tie findITerm H] connect $net
    set masks 0
    foreach iterm [[$block findInst $name] getITerms] {
        if {[string match {wmask_in*} [[$iterm getMTerm] getName]]} {
            $iterm disconnect
            $iterm connect $net
            incr masks
        }
    }
    if {$masks != 64} {
        error "$name has $masks mask pins"
    }
}

# Soft blockages over the access channels keep global placement out of them, so that the
# hold buffers of the macro inputs can be legalized there later.
set halo 1.08
foreach {x0 x1} [list \
    [expr {$rf0_x + $rf_width + $halo}] [expr {$rf1_x - $halo}] \
    [expr {$rf2_x + $rf_width + $halo}] [expr {$rf3_x - $halo}]] {
    set strip [odb::dbBlockage_create $block [dbu $x0] [dbu $rf_y] [dbu $x1] [dbu [expr {$rf_y + $rf_height}]]]
    $strip setSoft
}

# link pins straight across from the slice pins
set pin_depth 0.24
set link_pins 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![regexp {^lnk_(valid|sop|data)} $name]} {
        continue
    }
    set slice_pin ""
    foreach iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "fic_slice"} {
            set slice_pin $iterm
        }
    }
    if {$slice_pin eq ""} {
        error "$name reaches no slice pin"
    }
    set box [$slice_pin getBBox]
    set layer [[lindex [[lindex [[$slice_pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {[um [$box yMin]] > $die_height / 2 ? $die_height : 0}]
    place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] \
        -pin_size [list [um [expr {[$box xMax] - [$box xMin]}]] $pin_depth] -force_to_die_boundary
    incr link_pins
}
puts "$link_pins link pins across from the slices"

# clock down the channel between slices 0 and 1, the tag clear beside it
set channel_x [expr {($west_x + $slice_width + $east_x) / 2}]
place_pin -pin_name clk -layer M5 -location [list $channel_x $die_height] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
place_pin -pin_name lnk_tag_clear -layer M5 -location [list [expr {$channel_x + 1.2}] $die_height] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary

# West and east pins stay within the height of the spine, because beside a slice only M7 is
# free for the top.
set west_pins {}
set east_pins {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[regexp {^(spray_mask|reg_|scan_|bist_|rst_n)} $name]} {
        lappend west_pins $name
    } elseif {[string match vrd_* $name]} {
        lappend east_pins $name
    }
}
set spine_range [format "%.3f-%.3f" [expr {$spine_bottom + 1.08}] [expr {$spine_top - 1.08}]]
set_io_pin_constraint -pin_names $west_pins -region left:$spine_range
set_io_pin_constraint -pin_names $east_pins -region right:$spine_range
place_pins -hor_layers {M4 M6} -ver_layers {M5}

# Rows stop at the macros, taps along what remains. Above and below a macro the rows keep
# to one row of it, so that the link margins keep five rows for the port buffers and the
# hold delay cells of the link inputs.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_$::env(CELL_SUFFIX) \
    -endcap_master TAPCELL_ASAP7_75t_$::env(CELL_SUFFIX) \
    -halo_width_x $halo -halo_width_y 0.27
