# core clock period in ps: 941 for the 1.0625 GHz grade, or CORE_PERIOD_PS (800 for the
# 1.25 GHz grade), which the flow and that grade's sign-off configurations set
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 941}]

# Functional mode holds scan off. bist_en gets no case value, because the pin
# feeds only its own register, where a case would select nothing and would only
# remove the pin's setup check.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] fic_top.common.sdc]
