source flow/fic_top/flat_load.tcl

# transition at each listed slice input, with the slice port that it hangs on
set ::clock_tree_built 1
read_sdc constraints/fic_top.func.sdc
set_propagated_clock [all_clocks]

set channel [open $::env(PIN_LIST)]
set pins [split [string trim [read $channel]] "\n"]
close $channel
foreach name $pins {
    set pin [get_pins $name]
    set net [get_full_name [get_nets -of_objects $pin]]
    puts [format "pin %s %s %.1f" $name $net [get_property $pin slew_max]]
}
