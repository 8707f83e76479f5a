source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
set corner $::env(CORNERS)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(VIEW_SPEF)

# REFERENCE ARRIVALS
# With the sign-off constraints (func mode, port drivers) the budgets count
# from the register nearest the mean clock arrival. Its early and late
# arrivals go to the die-level constraints.
if {[info exists ::env(VIEW_REFERENCE)]} {
  set file [open $::env(VIEW_REFERENCE) w]
  foreach clock {clk_core clk_ring tck} {
    set pin [lindex [at_mean_arrival $clock] end]
    puts $file [format "%s\t%s\t%.3f\t%.3f" $clock [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  close $file
}

# PORT SLACK
# The routed engine's own slack at each port, in the read-back's table
# format. An input counts at the port, so its figure is the worst path that
# starts there. Clock ports and unconstrained ports are left out.
if {[info exists ::env(VIEW_PORT_SLACK)]} {
  set file [open $::env(VIEW_PORT_SLACK) w]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    foreach {check property} {setup slack_max hold slack_min} {
      set slack [get_property $port $property]
      if {$slack ne "" && abs($slack) < 1e20} {
        puts $file [format "%s\t%s\t%s\t%.1f" $name $corner $check $slack]
      }
    }
  }
  close $file
}

# TIMING VIEW
if {[info exists ::env(VIEW_LIB)]} {
  write_timing_model -corner $corner -library_name [file rootname [file tail $::env(VIEW_LIB)]] $::env(VIEW_LIB)
}
