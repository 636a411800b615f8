read_db $::env(DB_IN)

# LOGICAL NETLIST
# Tap, filler and decap cells have no function and no timing view.
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(VERILOG_OUT)

# NETLIST WITH SUPPLIES
# Every cell stays, so that the netlist serves LVS and power analysis.
write_verilog -include_pwr_gnd $::env(VERILOG_PG_OUT)
