source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ENGINE_STAGE).odb $::env(ENGINE_STAGE).sdc
set out $::env(ENGINE_CAUSE_DIR)
file mkdir $out

set ::clock_tree_built 1
source $::env(ENGINE_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc write_state { name } {
  upvar out out
  estimate_parasitics -placement
  set report [open $out/$name.txt w]
  puts $report [format "worst setup slack %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  close $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${name}_limits.rpt
  source $::env(ENGINE_FAILING_PATHS_TCL)
  write_def $out/$name.def
}

# AS BUILT, ON ESTIMATED WIRES
write_state built

# REPEATERS TAKEN OUT
# Hold and port buffers stay, so that only the repeaters' share is judged.
set repeaters {}
foreach inst [$block getInsts] {
  if { [regexp {^(rebuffer|max_length|load_slew|split)} [$inst getName]] } {
    lappend repeaters [get_cells [$inst getName]]
  }
}
utl::info FLW 60 "[llength $repeaters] repeaters taken out"
remove_buffers $repeaters
detailed_placement
if { [info exists ::env(ENGINE_LONG_NET_UM)] } {
  source [file dirname [info script]]/long_nets.tcl
}
write_state stripped

# LIMITS ALONE
repair_design
detailed_placement
write_state design

# SETUP
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
write_state setup
