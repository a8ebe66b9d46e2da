# core clock period in ps: 941 for the 1.0625 GHz grade, or CORE_PERIOD_PS (800 for the
# 1.25 GHz grade), which the flow and that grade's sign-off configurations set
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 941}]

# Functional mode holds scan off. The bist_en pin is timed at its input delay
# into its register, so it gets no case value.
set_case_analysis 0 [get_ports scan_en]

# slice test enables (a view of the top alone has none)
set slice_bist_en [get_pins -quiet u_slice*/bist_en]
if {[llength $slice_bist_en]} {
    # The register's copy of bist_en is a mode constant at the slices, as in their own
    # constraints, so no path is timed through the select of the counter macros'
    # multiplexers. It changes only between modes, and a run ends with a reset (test
    # interface, Memory BIST).
    set_case_analysis 0 $slice_bist_en
}

source [file join [file dirname [info script]] fic_top.common.sdc]
