# usage: tclsh cut_chain.tcl NETLIST OUTPUT
# Leaves one scan input between two flops open, which cuts a chain in two.
lassign $argv netlist output
set file [open $netlist]
set text [read $file]
close $file

set links [regexp -all -indices -inline {\.SI\((?!scan_in)[^()]*\)} $text]
if {[llength $links] == 0} {
    error "no scan input in $netlist"
}
lassign [lindex $links [expr {[llength $links] / 2}]] first last
puts "cut: [string range $text $first $last] left open"
set file [open $output w]
puts -nonewline $file [string replace $text $first $last ".SI()"]
close $file
