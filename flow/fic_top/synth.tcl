yosys -import

set top $::env(LEVEL)
set output $::env(SYNTH_OUTPUT)
set libs $::env(LIBS_SLOW)

set dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $libs {
    lappend liberty -liberty $lib
}

# cells and register files as black boxes
foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty -lib $lib
}

# The slices are hardened apart, so fic_slice is read for its ports only.
read_slang -D SYNTHESIS --top $top --blackboxed-module fic_slice {*}$::env(RTL_FILES)
hierarchy -check -top $top

# The slice views have no parameters, and the netlist reader takes none, so the black box
# instances drop those that the front end copied from the RTL (its genvars among them).
set slice_cells [tee -q -s result.string dump t:fic_slice]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $slice_cells] {
    setparam -unset $name t:fic_slice
}

# generic synthesis
synth -top $top -flatten -run :fine
opt -fast -full
memory_map
opt -full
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
# The stock script leaves wide reductions as chains, nine OR3 deep in the per-source check, so
# the top takes the slice's delay script, which rebalances them.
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

tee -o $::env(SYNTH_REPORT) stat {*}$liberty
write_verilog -noexpr -noattr -nohex -nodec $output.tmp
file rename -force $output.tmp $output
