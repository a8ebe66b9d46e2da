source flow/scripts/load.tcl
source flow/scripts/stage_report.tcl

set ::clock_tree_built 1
load_checkpoint 7_route.odb
set block [ord::get_db_block]

# extracted parasitics of the routed database, the same at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_1_eco_before.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build_dir/7_1_eco_before.spef
}
report_stage 7_1_eco_before

# cells and their pins before the edits
proc net_signature {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort $terms]
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set signatures {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set signatures [$net getName] [net_signature $net]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# slew and capacitance of the routed nets, the port nets among them, setup on the extracted
# parasitics, then hold with the delay cells that synthesis may not use
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
# Setup is mended by sizing and threshold alone. New buffers would need trees from the
# global routes, which the routed nets no longer match (RSZ-0074).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -skip_buffer_removal
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_flow_dont_use

# Unchanged cells are locked while the new and resized ones are legalized, so that no
# routed net moves under them.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved are counted. The detailed router cannot route them beside the
# old wires (it reroutes every guide and shorts against them), so on any change every signal
# net loses its wires and is routed again on its global route.
set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] &&
        (![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net])} {
        incr changed
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $changed nets changed"

# With nothing changed, ending the incremental global route still left some nets without
# their detailed wires (slice run 12), so the routed database is then kept as it was.
if {$changed == 0} {
    file copy -force $build_dir/7_route.odb $build_dir/7_1_eco.odb
    exit
}
global_route -end_incremental
foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
detailed_route -output_drc $build_dir/reports/7_1_eco_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/7_1_eco_antennas.rpt

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $build_dir/7_1_eco.odb
