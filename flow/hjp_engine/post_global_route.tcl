source [file dirname [info script]]/repair.tcl

# TIMING REPAIR ON ROUTED ESTIMATES
# The flow's own repair at this step also buffers every net over the slices
# against crosstalk, which no sign-off limit asks for, and it overflowed the
# spine by thousands of tracks. Only setup and hold are repaired here, hold
# by endpoint class.
global_route -start_incremental
engine_repair_timing
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
