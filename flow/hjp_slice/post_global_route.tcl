source $::env(FLOW_DIR)/common/hold_repair.tcl

# REPAIR ON ROUTED ESTIMATES
# The flow's own repair at this step, with hold repaired by endpoint class.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing_by_class
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
