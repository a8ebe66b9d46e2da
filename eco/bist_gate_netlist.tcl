# The same edit on the released synthesised netlist, which gives the netlist of release 1.2 that
# sign-off compares with the patched RTL and with the ECO's layout. Instance and net names are the
# layout's.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(LEVEL)
set block [ord::get_db_block]

source eco/bist_gate_find.tcl

set reset_net [$reset_pin getNet]
set bist_net [$bist_pin getNet]
$bist_pin disconnect
$bist_pin connect $reset_net

set master [[ord::get_db] findMaster $::env(ECO_GATE)]
foreach entry $plan {
    lassign $entry link flop output loads
    set name eco_beat_gate_$link
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $output
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [$inst findITerm Y] connect $net
    [$inst findITerm B] connect $bist_net
    puts "eco netlist: $name on [$flop getName] takes [llength $loads] loads of [$output getName], bist_en from [$bist_net getName]"
}

write_verilog $::env(ECO_NETLIST_OUT)
