set core_period 941

# memory bist runs at speed with the bist muxes selected and scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_en]

source [file join [file dirname [info script]] fic_top.common.sdc]
