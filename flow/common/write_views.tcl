# One corner's timing view of a hardened level, and its LEF, in a session that
# loads that corner alone.
read_db $::env(DB_IN)
foreach lib $::env(LIB_FILES_IN) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]

if {[file exists $::env(SPEF_IN)]} {
    read_spef $::env(SPEF_IN)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# The model carries the clock's own latency into the block, not a source latency.
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design $::env(OUT_DIR)/${design}_$::env(CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$design.lef
