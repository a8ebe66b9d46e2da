source flow/scripts/load.tcl

read_views
read_db $::env(CHECK_SOURCE)
source $platform_dir/setRC.tcl
set mode $::env(CHECK_MODE)
set failures 0

# a warning while the constraints are read, such as a name that matches nothing, is an error
tee -variable sdc_log -quiet [list read_sdc constraints/$level.$mode.sdc]
foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        puts "$mode: $line"
        incr failures
    }
}

# every endpoint timed, one clock each, no loops
# Scan inputs that are not stitched yet float, and are no endpoints until the chains exist.
tee -variable setup_log -quiet {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set floating 0
foreach line [split $setup_log "\n"] {
    set item [string trim $line]
    if {$item eq "" || [string match "Warning: There *" $item]} {
        continue
    }
    set pin [sta::find_pin $item]
    if {[string match */SI $item] && $pin ne "NULL" && [$pin net] eq "NULL"} {
        incr floating
        continue
    }
    puts "$mode: $item"
    incr failures
}
if {$floating > 0} {
    puts "$mode: $floating scan inputs not stitched yet"
}

puts "$mode constraints: $failures problems"
exit [expr {$failures > 0}]
