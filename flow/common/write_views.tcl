source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)

# The constraints leave out the port driving cell for timing views.
set ::timing_views 1
if {[info exists ::env(STAGE_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
if {[info exists ::env(STAGE_TREE)]} {
  set_propagated_clock [all_clocks]
}
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/common/parasitics.tcl
stage_parasitics

set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $::env(CORNERS) -library_name hjp_slice_$::env(CORNERS) $::env(VIEW_LIB)
