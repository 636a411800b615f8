# Setup timing of the routed design on the router's own extraction, so that the
# landing checks can hold negative slack to the pending list. Timing reads the
# extraction only from the SPEF file.
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef $::env(RESULTS_DIR)/5_2_route.spef

set timing_stage route
set timing_report $::env(REPORTS_DIR)/5_route_timing.rpt
source $::env(COMMON_FLOW)/report_timing.tcl
