source flow/scripts/load.tcl

read_views
read_db $build_dir/2_floorplan.odb

source flow/$level/pdn.tcl
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/reports/3_pdn_$net.rpt
}

write_db $build_dir/3_pdn.odb
