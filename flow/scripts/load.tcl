set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)

# libraries of each corner named in CORNERS, macros included
proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    # the kit's SIMPLE libraries put timing groups on output pins, which reads as thousands of warnings
    suppress_message STA 1212
    set corners $::env(CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env(LIBS_[string toupper $corner]) {
            read_liberty -corner $corner $lib
        }
    }
}

proc set_flow_dont_use {} {
    set_dont_use $::env(DONT_USE)
}

# The flow lifts the case analysis on the test enables, so that repair buffers their nets and
# times the BIST paths as well. Sign-off holds them in each mode.
proc load_checkpoint {name} {
    read_views
    read_db $::build_dir/$name
    read_sdc $::env(FLOW_SDC)
    foreach port $::env(FLOW_FREE_PORTS) {
        unset_case_analysis [get_ports $port]
    }
    source $::platform_dir/setRC.tcl
    set_flow_dont_use
}
