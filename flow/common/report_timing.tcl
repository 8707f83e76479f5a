source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)

# Behind the tree the port budgets count from the mean clock arrival.
if {[info exists ::env(STAGE_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(STAGE_SDC)
if {[info exists ::env(STAGE_TREE)]} {
  set_propagated_clock [all_clocks]
}
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/common/parasitics.tcl
stage_parasitics

# SUMMARY
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WORST PATHS BY CORNER
foreach corner $::env(CORNERS) {
  puts "CORNER $corner"
  report_checks -path_delay max -corner $corner -group_path_count 5 \
    -fields {fanout capacitance slew} -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 2 -digits 1
}

# REGISTER TO REGISTER
report_checks -path_delay max -from [all_registers] -to [all_registers] -corner slow \
  -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay max -from [all_inputs] -corner slow -group_path_count 5 -format end -digits 1
report_checks -path_delay max -to [all_outputs] -corner slow -group_path_count 5 -format end -digits 1
