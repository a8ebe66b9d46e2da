source flow/scripts/load.tcl
source flow/scripts/stage_report.tcl

set ::clock_tree_built 1
load_checkpoint 7_1_eco.odb
set swaps_file $build_dir/7_2_vt_swaps.tcl

# Extraction drops the routed wires' patches, so the swaps are chosen in one session and
# applied in a second one, which writes the database without extracting it.
if {$::env(VT_STEP) eq "apply"} {
    source $swaps_file
    puts "vt: [llength [dict keys $swaps]] cells swapped to SLVT"
    write_db $build_dir/7_1_eco.odb
    exit
}

# parasitics of the database as the ECO routed it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_2_vt_before.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build_dir/7_2_vt_before.spef
}
report_stage 7_2_vt_before

# The hold cells that the ECO adds are timed on estimated wires until the nets are routed
# again, so a setup path can end below its margin only on the extracted routes. Cells on
# such paths are swapped to SLVT, which keeps every footprint and pin, so the routes stand.
proc slvt_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[RL]$} $name {_ASAP7_75t_SL} faster]} {
        return ""
    }
    if {[[ord::get_db] findMaster $faster] eq "NULL"} {
        return ""
    }
    return $faster
}

# A path's pins include the clock tree that launches it, and a swap there moves the clock of
# every register below the buffer. Registers are left as they are too, since a faster clock to
# output takes the same time off their hold paths.
proc swappable {inst} {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# the flow's time unit is the picosecond
set margin $::env(VT_SETUP_MARGIN)
set swaps {}
for {set pass 0} {$pass < 10} {incr pass} {
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -slack_max $margin]
    set moves {}
    foreach path $paths {
        foreach pin [[$path path] pins] {
            if {[sta::pin_direction $pin] ne "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || ![swappable $inst]} {
                continue
            }
            set faster [slvt_master $inst]
            if {$faster ne ""} {
                dict set moves [$inst getName] $faster
            }
        }
    }
    if {![dict size $moves]} {
        break
    }
    dict for {name master} $moves {
        replace_cell $name $master
        dict set swaps $name $master
    }
}
puts "vt: [dict size $swaps] cells to swap to SLVT on setup paths below [format %.0f $::env(VT_SETUP_MARGIN)] ps"
report_stage 7_2_vt

set handle [open $swaps_file w]
puts $handle "set swaps {}"
dict for {name master} $swaps {
    puts $handle [list replace_cell $name $master]
    puts $handle [list dict set swaps $name $master]
}
close $handle
