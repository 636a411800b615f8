# Setup repair on the legal placement, then legalize again. Hold waits for the
# clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

set timing_stage place
set timing_report $::env(REPORTS_DIR)/3_place_timing.rpt
source $::env(COMMON_FLOW)/report_timing.tcl
