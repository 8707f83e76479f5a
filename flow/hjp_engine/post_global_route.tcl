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

# OVERFLOW LEFT AT THE DIE EDGE
# A later release lets the first global route end with a few edges over
# capacity (ENGINE_GRT_EDGES_ALLOWED), and the detailed router settles them.
# The run stops here if more are left after the repair's incremental route.
if { [info exists ::env(ENGINE_GRT_EDGES_ALLOWED)] } {
  set edges 0
  set path $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
  if { [file exists $path] } {
    set report [open $path]
    set edges [regexp -all {violation type:} [read $report]]
    close $report
  }
  if { $edges > $::env(ENGINE_GRT_EDGES_ALLOWED) } {
    utl::error FLW 63 "$edges gcell edges over capacity after global routing, more than $::env(ENGINE_GRT_EDGES_ALLOWED)"
  }
  utl::info FLW 64 "$edges gcell edges over capacity after global routing, detailed routing settles them"
}
