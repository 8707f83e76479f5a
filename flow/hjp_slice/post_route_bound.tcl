source $::env(SLICE_DIR)/post_route.tcl
source $::env(FLOW_DIR)/common/bound_repair.tcl
