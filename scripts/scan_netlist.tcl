foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
