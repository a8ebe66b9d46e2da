# Both levels as one netlist at one corner, with one flat SPEF for the top and every slice copy
set corner $::env(FLAT_CORNER)
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SPEF)] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}

define_corners $corner
foreach lib $::env(FLAT_LIBS) {
    read_liberty -corner $corner $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design fic_top
read_spef -corner $corner $::env(FLAT_SPEF)

# Every driver must have its parasitics up to every load, or the figures are meaningless. The
# tree's dummy loads (clkload) drive nothing and have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*?)Found (\d+) partially unannotated drivers} \
          $annotation -> count drivers partial]} {
    error "no parasitic annotation report"
}
set unannotated 0
foreach name $drivers {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
        incr unannotated
    }
}
if {$unannotated > 0 || $partial > 0} {
    puts $annotation
    error "$unannotated drivers have no parasitics and $partial miss some of their loads"
}
