# core clock period in ps: 941 for the 1.0625 GHz grade, or CORE_PERIOD_PS (800 for the
# 1.25 GHz grade), which the flow and that grade's sign-off configurations set
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 941}]
create_clock -name core_clk -period $core_period [get_ports clk]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# memory test is off in functional mode
set_case_analysis 0 [get_ports bist_en]

source [file join [file dirname [info script]] fic_slice.common.sdc]

# scan ports: scan_en holds the shift paths off here, and the spine budget keeps the chain ends constrained
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $spine_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $spine_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
