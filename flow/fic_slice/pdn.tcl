add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, supply pins on M6 for the top grid
# The rails are doubled on M2 and the straps reach down to M2 only. A stack straight from M1
# to M5 puts three V1 cuts side by side on each rail, which breaks V1.S.3 of the kit's deck.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the counter macros' supply pins are M4 bars, joined by the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} -default
add_pdn_connect -grid macros -layers {M4 M5}
