source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)

# MODE
# The constraints read the mode from SIGNOFF_MODE. It is set here from
# VIEW_MODE alone, so that a mode left in the caller's environment never
# reaches the functional views.
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne "flow"} {
  set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
} else {
  unset -nocomplain ::env(SIGNOFF_MODE)
}

# CONSTRAINTS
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

# TIMING VIEW
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $::env(CORNERS) -library_name [file rootname [file tail $::env(VIEW_LIB)]] $::env(VIEW_LIB)
