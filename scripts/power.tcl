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

# SHARE OF THE TOP
# The blocks, every macro and each of the top's own cells by instance, so
# that the check can sum the top's standard cells and hold the sum to the
# groups above.
if {$::env(POWER_BLOCK_INSTANCES) ne ""} {
  puts "POWER blocks"
  report_power -instances [get_cells $::env(POWER_BLOCK_INSTANCES)] -digits 6
}
set memories [get_cells -hierarchical -filter "is_memory == 1" *]
puts "POWER memories [llength $memories]"
report_power -instances $memories -digits 6
set top_cells [get_cells -filter "is_hierarchical == 0 && is_memory == 0" *]
puts "POWER top cells [llength $top_cells]"
report_power -instances $top_cells -digits 6
puts "POWER end"
exit
