# usage: tclsh slow_clock_branch.tcl SPEF FAULT_SPEF PIN FACTOR
#
# Bad input for the flat checks: the net that reaches PIN (instance:pin)
# gets FACTOR times its resistance, so whatever that pin clocks is clocked late.
lassign $argv spef fault_spef pin factor
set handle [open $spef]
fconfigure $handle -translation binary
set text [read $handle]
close $handle

# the SPEF may name the instance by its index in the name map
lassign [split $pin :] instance port
if {[regexp -line "^(\\*\\d+) [string map {. \\.} $instance]\$" $text -> index]} {
    set pin $index:$port
}
set at [string first "\n*I $pin " $text]
if {$at < 0} {
    puts stderr "no net reaches $pin in $spef"
    exit 1
}
set start [string last "\n*D_NET " $text $at]
set end [string first "\n*END" $text $at]
set net [string range $text $start $end]
set scaled {}
set resistors 0
set in_resistors 0
foreach line [split $net "\n"] {
    if {$line eq "*RES"} {
        set in_resistors 1
    } elseif {$in_resistors && [regexp {^(\d+ \S+ \S+) (\S+)$} $line -> nodes value]} {
        set line "$nodes [expr {$value * $factor}]"
        incr resistors
    }
    lappend scaled $line
}
if {$resistors == 0} {
    puts stderr "the net that reaches $pin has no resistors"
    exit 1
}

set handle [open $fault_spef w]
fconfigure $handle -translation binary
puts -nonewline $handle [string range $text 0 [expr {$start - 1}]]
puts -nonewline $handle [join $scaled "\n"]
puts -nonewline $handle [string range $text [expr {$end + 1}] end]
close $handle
regexp {\*D_NET (\S+)} $net -> name
puts "$name: $resistors resistors into $pin scaled by $factor"
