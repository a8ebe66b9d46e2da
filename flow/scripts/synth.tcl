yosys -import

set top $::env(LEVEL)
set output $::env(SYNTH_OUTPUT)
set report $::env(SYNTH_REPORT)
set libs $::env(LIBS_SLOW)

set dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $libs {
    lappend liberty -liberty $lib
}

# cells and macros as black boxes
foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty -lib $lib
}

# rtl
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -G $assignment
}
read_slang -D SYNTHESIS --top $top {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $top

# generic synthesis
synth -top $top -flatten -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# The CRC loops unroll into XOR chains about 25 gates deep that ABC does not rebalance.
# Gathering them into reduction cells first lets techmap build balanced trees.
extract_reduce -allow-off-chain
techmap
opt -fast

# register names follow the rtl
splitnets
yosys rename -wire -suffix _reg {t:$_DFF*}
yosys rename -wire -suffix _reg {t:$_SDFF*}

# flops
setattr -unset init
dfflegalize -cell {$_DFF_P_} x
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt

# logic, mapped for the clock period at the slow corner
setundef -zero
set constraints [file rootname $output].abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$::env(CELL_SUFFIX)"
puts $handle "set_load 3.9"
close $handle
set abc_steps {
    strash {&get -n} &st &syn2 {&if -g -K 6} &synch2 &nf
    &st &syn2 {&if -g -K 6} &synch2 &nf {&put}
    {buffer -c} topo {stime -c} {upsize -c {D}} {dnsize -c {D}}
}
abc -script +[join $abc_steps ";"] -D $::env(CLOCK_PERIOD) -constr $constraints {*}$liberty {*}$dont_use
opt_clean -purge

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$::env(CELL_SUFFIX) H -locell TIELOx1_ASAP7_75t_$::env(CELL_SUFFIX) L
insbuf -buf BUFx2_ASAP7_75t_$::env(CELL_SUFFIX) A Y
check -assert -mapped

tee -o $report stat {*}$liberty
write_verilog -noexpr -noattr -nohex -nodec $output.tmp
file rename -force $output.tmp $output
