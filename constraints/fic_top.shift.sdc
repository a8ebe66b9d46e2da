set core_period 5000

# scan shift at 200 MHz; bist_en stays free because the tester may hold either value
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] fic_top.common.sdc]
