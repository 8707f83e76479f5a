# TIMING AFTER ROUTING
# The global route's estimates read hold at the input ports' registers up to
# 15 ps better than extraction does, and those registers sit behind clock
# gates, so they are clocked up to 40 ps after the port budget's reference
# register. Hold and any setup that routing lost are repaired here, on
# extracted wires, with the router's rounds undone where they gain nothing.
# Limits were repaired before routing, and the repair here would also
# buffer nets into the slices against crosstalk, which no limit asks for.
set ::clock_tree_built 1
source $::env(ENGINE_SDC_FILE)
set_propagated_clock [all_clocks]

if { [info exists ::env(ENGINE_HOLD_CELLS)] } {
  set hold_cells [get_lib_cells $::env(ENGINE_HOLD_CELLS)]
  unset_dont_use $hold_cells
}
source $::env(ENGINE_ROUTED_REPAIR_TCL)
if { [info exists ::env(ENGINE_HOLD_CELLS)] } {
  set_dont_use $hold_cells
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if { [info exists ::env(ENGINE_RING_HOLD_TARGET)] } {
  source [file dirname [info script]]/ring_hold.tcl
}
