estimate_parasitics -global_routing
set timing_stage global_route
set timing_report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
source $::env(COMMON_FLOW)/report_timing.tcl
write_def $::env(RESULTS_DIR)/5_1_grt.def
