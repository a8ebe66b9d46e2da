create_clock -name core_clk -period 941 [get_ports clk]

# scan shift is off during memory test
set_case_analysis 0 [get_ports scan_en]
# memory test runs at speed on the core clock
set_case_analysis 1 [get_ports bist_en]

source [file join [file dirname [info script]] fic_slice.common.sdc]

# scan ports: scan_en holds the shift paths off here, and the spine budget keeps the chain ends constrained
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 470 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 470 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
