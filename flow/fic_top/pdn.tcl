# The floorplan's tie cells stand on their loads' pins, many inside macro halos where no rail
# runs. Hand them back to the placer, so that the grid check sees only legal cells.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
    }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails in the spine and channels rise through M5 and M6 to M7. M7 also runs over the
# slices, and M8 and M9 mesh the whole die for the bumps.
# The rails are doubled on M2 and the straps reach down to M2 only, as in the slice. A stack
# straight from M1 to M5 puts three V1 cuts side by side on each rail, which breaks V1.S.3.
# M7 at 5.4 um and M8 and M9 at their widest (2.0 um) carry the slices' current at 1.2% and
# 1.4% of drop; at 10.8 um and 1.6 um the mesh alone gave over 2%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 and V8 cuts closer than the deck allows, so both get a wider cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: vias from the M7 straps down to their M6 supply pins
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fic_slice"} {
        lappend slices [$inst getName]
    }
}
define_pdn_grid -name slice -macro -instances $slices -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# register files: M5 straps across each macro join its M4 supply bars
define_pdn_grid -name register_file -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid register_file -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M6}
