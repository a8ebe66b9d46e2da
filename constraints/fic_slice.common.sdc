set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The counter macros have a typical view only, so their delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# port electrical
# The timing views are written without a driving cell, because write_timing_model would add its
# delay to every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
# output loads of the top's nets at the slice pins, from the flat run, rounded up
set_load 8 [get_ports {sreg_ack sreg_rdata[*]}]
set_load 25 [get_ports {dsc_valid dsc_link[*] dsc_tag[*] dsc_src[*] dsc_seq[*] dsc_stat[*]}]
set_load 26 [get_ports {scan_out[*]}]
set_load 28 [get_ports {bist_done bist_fail[*]}]

# budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# links from the fabric
set link_inputs [get_ports {lnk_valid[*] lnk_sop[*] lnk_data[*]}]
set_input_delay {*}$outside -max 420 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

# Spine, both ways. Each side of a crossing takes about half of the period less the setup
# uncertainty: 470 ps at 941 ps and 385 ps at 800 ps. At 800 ps the register port's requests
# take 340 ps, because the slice decodes their address into every counter in the cycle that
# they arrive, while the top drives them from its registers over one buffered net. Shift
# keeps the 941 ps figures.
set spine_budget 470
set request_budget 470
if {[info exists core_period]} {
    set spine_budget [dict get {941 470 800 385} $core_period]
    set request_budget [dict get {941 470 800 340} $core_period]
}
set request_inputs [get_ports {sreg_req sreg_we sreg_addr[*] sreg_wdata[*]}]
set spine_inputs [get_ports {rst_n tag_clear dsc_ready res_* bist_en bist_start}]
set spine_outputs [get_ports {dsc_valid dsc_link[*] dsc_tag[*] dsc_src[*] dsc_seq[*] dsc_stat[*] sreg_ack sreg_rdata[*] bist_done bist_fail[*]}]
set_input_delay {*}$outside -max $request_budget $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_input_delay {*}$outside -max $spine_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
