# LIBRARIES AND NETLISTS
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

# PARASITICS
# Without SPEF the nets carry only pin capacitance: no wire load is assumed.
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
  foreach instance $::env(POWER_BLOCK_INSTANCES) {
    read_spef -path $instance $::env(POWER_BLOCK_SPEF)
  }
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
puts "POWER annotation"
report_activity_annotation

# RESULTS
puts "POWER total"
report_power -digits 6
puts "POWER end"
exit
