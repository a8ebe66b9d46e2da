read_db $::env(SCAN_SOURCE)
write_verilog $::env(BUILD_DIR)/scan.v
