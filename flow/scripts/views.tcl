source flow/scripts/load.tcl

read_views
read_db $::env(VIEW_SOURCE)

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
    exit
}

# one corner per session, or the view of every corner gets the slow clock-to-output
set timing_view 1

# A routed source has its tree and extracted parasitics, so the view carries the tree's latency.
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
if {$routed} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

# The hand-off views take the clock transition that the chip delivers at clk (ps), because an
# ideal edge at the port makes every path through the tree early.
if {[info exists ::env(VIEW_CLOCK_TRANSITION)] && $::env(VIEW_CLOCK_TRANSITION) ne ""} {
    set_input_transition $::env(VIEW_CLOCK_TRANSITION) [get_ports clk]
}

set corner $::env(CORNERS)
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib
