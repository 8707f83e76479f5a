source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/common/parasitics.tcl
stage_parasitics

# LATENCY AND SKEW
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# CLOCK PIN SLEW
set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
puts "clock pins: [llength $slews]"
foreach entry [lrange $slews 0 9] {
  puts [format "clock pin slew %6.1f ps  %s" {*}$entry]
}
