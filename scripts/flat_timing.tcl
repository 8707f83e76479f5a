# LIBRARIES AND NETLISTS
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# PARASITICS
# The top's SPEF first, then each copy of the block with its own path. A net
# across the partition boundary is joined at the slice pin from its two
# halves, and the engine counts it as annotated when only one is there.
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_BLOCK_INSTANCES) {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# CONSTRAINTS
# The port budgets count from the engine's reference registers of this
# corner, as in the engine's sign-off and views.
set ::clock_tree_built 1
set ::budget_reference {}
foreach {clock pin} $::env(FLAT_REFERENCE) {
  dict set ::budget_reference $clock $pin
}
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# RESULTS
# Every line between the FLAT markers is read by the check, except under
# paths. The first timing update comes in the setup section, so that the
# warnings of delay calculation land where they are read.
puts "FLAT units"
report_units
puts "FLAT annotation"
report_parasitic_annotation -report_unannotated
puts "FLAT setup"
report_worst_slack -max -digits 2
report_tns -digits 2
puts "FLAT hold"
report_worst_slack -min -digits 2
puts "FLAT paths"
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
puts "FLAT end"
exit
