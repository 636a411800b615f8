read_db $::env(DB_IN)

# LOGICAL NETLIST
# Tap, filler and decap cells have no function and no timing view.
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(VERILOG_OUT)

# NETLIST WITH SUPPLIES
# Every cell stays, so that the netlist serves LVS and power analysis. A level
# whose grid has no supply pins (the cluster) gets a port on each supply net in
# this session only, so that the netlist has the supply ports of its LEF.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} || [llength [$net getBTerms]]} continue
    set port [odb::dbBTerm_create $net [$net getName]]
    $port setIoType INOUT
    $port setSigType [$net getSigType]
}
write_verilog -include_pwr_gnd $::env(VERILOG_PG_OUT)
