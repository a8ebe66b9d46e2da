create_clock -name core_clk -period 5000 [get_ports clk]

# every flop shifts from its scan input
set_case_analysis 1 [get_ports scan_en]
# memory test is off while shifting
set_case_analysis 0 [get_ports bist_en]

source [file join [file dirname [info script]] fic_slice.common.sdc]

set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 1000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 1000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
