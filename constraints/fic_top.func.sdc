set core_period 941

# functional mode holds both test enables low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]

source [file join [file dirname [info script]] fic_top.common.sdc]
