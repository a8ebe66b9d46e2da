create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register files have a typical view only, so their arcs carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
# The timing views are written without driving cells, because write_timing_model would add
# their delay to every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
}
set_load 5 [all_outputs]
set_load 10 [get_ports spray_mask*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# fabric links
set link_inputs [get_ports {lnk_valid* lnk_sop* lnk_data* lnk_tag_clear}]
set_input_delay {*}$outside -max 380 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

# verdicts to the reassembly buffer
set_output_delay {*}$outside -max 420 [get_ports vrd_*]
set_output_delay {*}$outside -min 0 [get_ports vrd_*]

# spray mask to the far neighbour
set_output_delay {*}$outside -max 515 [get_ports spray_mask*]
set_output_delay {*}$outside -min 0 [get_ports spray_mask*]

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$outside -max 470 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 470 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# bist pins, timed like the register port
set bist_inputs [get_ports {bist_en bist_start}]
set bist_outputs [get_ports {bist_done bist_fail}]
set_input_delay {*}$outside -max 470 $bist_inputs
set_input_delay {*}$outside -min 0 $bist_inputs
set_output_delay {*}$outside -max 470 $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs

# Scan pins take 30% of the period at either end in func and bist, in whole ps, where scan_en
# holds shifting off and the chain ends carry no data that the test controller takes, and 2 ns
# at shift speed.
set scan_budget [expr {$core_period == 5000 ? 2000 : int(0.3 * $core_period)}]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# rst_n is asynchronous and only reaches the first stage of the reset synchronizer.
# Bound that wire instead of timing it against core_clk, and skip hold because the
# second stage absorbs a late or early sample.
set_max_delay -ignore_clock_latency 400 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
