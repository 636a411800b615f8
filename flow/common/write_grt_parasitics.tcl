# DATABASE
read_db $::env(DB_IN)
foreach lib $::env(LIB_FILES_IN) {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS FROM THE ROUTE GUIDES
estimate_parasitics -global_routing -spef_file $::env(SPEF_OUT)

# NETLIST WITHOUT PHYSICAL CELLS
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VERILOG_OUT)
