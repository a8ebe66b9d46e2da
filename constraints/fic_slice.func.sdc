create_clock -name core_clk -period 941 [get_ports clk]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# memory test is off in functional mode
set_case_analysis 0 [get_ports bist_en]

source [file join [file dirname [info script]] fic_slice.common.sdc]
