# The top as its sign-off times it, with the chip's driver on clk, and the transition that
# this gives at clk and at the slices' clock pins, against the figures that the views state.
set corner $::env(CLOCK_CORNER)
foreach file [concat $::env(CLOCK_LIBS) $::env(CLOCK_NETLIST) $::env(CLOCK_SPEF)] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}

define_corners $corner
foreach lib $::env(CLOCK_LIBS) {
    read_liberty -corner $corner $lib
}
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(CLOCK_TOP)
read_spef -corner $corner $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

proc worst_slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

set top [worst_slew [get_ports clk]]
set slice 0.0
set slice_pin ""
foreach cell [get_cells -filter "ref_name==$::env(CLOCK_SLICE)"] {
    set pin [get_pins [get_full_name $cell]/clk]
    if {[worst_slew $pin] > $slice} {
        set slice [worst_slew $pin]
        set slice_pin [get_full_name $pin]
    }
}
if {$slice_pin eq ""} {
    error "no $::env(CLOCK_SLICE) clock pin found"
}

set top_stated $::env(CLOCK_TOP_STATED)
set slice_stated $::env(CLOCK_SLICE_STATED)
puts [format "clock transition %s: %.1f ps at clk against %s ps stated, %.1f ps at %s against %s ps stated" \
    $corner $top $top_stated $slice $slice_pin $slice_stated]
if {$top > $top_stated || $slice > $slice_stated} {
    puts "the views state a clock transition below the one that the top delivers"
    exit 1
}
