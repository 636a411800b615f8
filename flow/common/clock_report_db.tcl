define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# Global-routed stages can be estimated from their routes (ESTIMATE=global_routing).
estimate_parasitics -[expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : "placement"}]

source [file join [file dirname [info script]] clock_report.tcl]
clock_report [expr {[info exists ::env(REPORT_OUT)] ? $::env(REPORT_OUT) : ""}]
