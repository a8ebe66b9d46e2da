source flow/scripts/load.tcl

load_checkpoint 4_1_spares.odb
set block [ord::get_db_block]

# Faster flavours for timing repair join the database here, so that flops and the tree keep the
# flavours of placement.
foreach lef $::env(REPAIR_LEFS) {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef -library $lef
    }
}

# The platform estimates clock wires at M1 to M3 resistance, and trunk and branches run on M4 and up.
set_wire_rc -clock -layer M5

# register file clock pins off the tree
# The tree builder gives macros a tree of their own. The register files rejoin the register tree
# below, so that they are clocked with the registers around them.
set detached {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name==fakeregfile_128x64"]] {
    if {![get_property $pin is_clock]} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lappend detached $iterm
    $iterm disconnect
}
puts "register file clock pins held back: [llength $detached]"

# register tree and slice tree
repair_clock_inverters
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Internal latency of the slice from its timing view, the mean of its early and late
# clock tree paths. The tree builder reads the view as well, so the top's registers are
# only checked against it below and delayed where they are early.
set slice_latency ""
foreach lib $::env(LIBS_SLOW) {
    if {[file tail $lib] ne "fic_slice_slow.lib"} {
        continue
    }
    set text [read [set handle [open $lib]]]
    close $handle
    set paths {}
    foreach kind {min max} {
        set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
        if {[regexp [string map [list KIND $kind] $pattern] $text -> value]} {
            lappend paths $value
        }
    }
    if {[llength $paths] == 2} {
        set slice_latency [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
    }
}
if {$slice_latency eq ""} {
    error "the slow timing view of fic_slice gives no clock tree path"
}

proc clock_arrival {pin} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    return [sta::time_sta_ui [dict get $times core_clk slow]]
}

proc slice_arrival {} {
    set total 0.0
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        set total [expr {$total + [clock_arrival $slice/clk] + $::slice_latency}]
    }
    return [expr {$total / 4}]
}

# Branch point of the register tree: the last net that a flop shares with the path to a slice.
set slice_nets {}
set pin [sta::sta_to_db_pin [get_pins u_slice0/clk]]
while {1} {
    set net [$pin getNet]
    lappend slice_nets [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        break
    }
    set pin [[$driver getInst] findITerm A]
}
set flop [lindex [get_pins -of_objects [all_registers -edge_triggered -clock [all_clocks]] -filter "is_clock==1"] 0]
set pin [sta::sta_to_db_pin $flop]
while {[[$pin getNet] getName] ni $slice_nets} {
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [[$iterm getInst] findITerm A]
        }
    }
}
set branch_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
lassign [[$pin getInst] getLocation] x y
puts "register tree branches off [[$pin getNet] getName] at $branch_pin"

# Delay buffers at the foot of the register tree until its registers meet the slices'
# mean register arrival, to within 8 ps. Each BUFx2 adds about 15 ps at the slow corner.
set target [slice_arrival]
set count 0
while {$count < 40} {
    set registers [mean_clock_arrival core_clk slow]
    puts [format "registers %.1f ps, slices %.1f ps, %d delay buffers" $registers $target $count]
    if {$registers > $target - 8.0} {
        break
    }
    set net [get_full_name [get_nets -of_objects [get_pins $branch_pin]]]
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net $net -load_pins [get_pins $branch_pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clk_delay_$count -net_name clk_delay_net_$count
    estimate_parasitics -placement
    incr count
}

# Each register file gets a clock buffer of its own, the largest of the tree's, driven by the
# net that feeds the leaf buffer nearest to it, so that it is clocked with the registers of that
# leaf. Its two clock pins load 50 fF, which on a shared leaf gave 100 to 114 ps of slew at the
# typical corner.
set leaves {}
foreach pin [get_pins -quiet -of_objects [all_registers -edge_triggered -clock [all_clocks]] -filter "is_clock==1"] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set leaves [$net getName] [list [$iterm getInst] {*}[$iterm getAvgXY]]
        }
    }
}
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
set macro_clocks {}
foreach iterm $detached {
    dict lappend macro_clocks [$iterm getInst] $iterm
}
set count 0
dict for {macro pins} $macro_clocks {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    set best_distance 1e30
    dict for {name leaf} $leaves {
        lassign $leaf driver ok leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $master clkbuf_regfile_$count]
    set net [odb::dbNet_create $block clknet_regfile_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s clock pins on %s, beside %s %.1f um away" [$macro getName] [$buffer getName] \
        [$best getName] [ord::dbu_to_microns $best_distance]]
    incr count
}
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    puts [format "%s clock pin %.1f ps, registers inside %.1f ps" $slice [clock_arrival $slice/clk] \
        [expr {[clock_arrival $slice/clk] + $slice_latency}]]
}
puts [format "top registers %.1f ps" [mean_clock_arrival core_clk slow]]
report_clock_skew -digits 1

source flow/scripts/clock_rule.tcl
apply_clock_rule clk
write_db $build_dir/5_cts.odb
