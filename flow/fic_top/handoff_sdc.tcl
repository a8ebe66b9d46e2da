source flow/scripts/load.tcl

# plain SDC of one mode, with the port delays as the routed tree resolves them
read_views
read_db $::env(HANDOFF_SOURCE)
set ::clock_tree_built 1
read_sdc constraints/$level.$::env(HANDOFF_MODE).sdc
source $platform_dir/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_SDC)
