# Port budgets count from the mean clock arrival at the registers, which is
# known only now. The constraints are read again with the tree built, and
# timing is then repaired against them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

set timing_stage cts
set timing_report $::env(REPORTS_DIR)/4_cts_timing.rpt
source $::env(COMMON_FLOW)/report_timing.tcl
