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

# TIMING VIEW
if {[info exists ::env(VIEW_LIB)]} {
  write_timing_model -corner $corner -library_name hjp_engine_$corner $::env(VIEW_LIB)
}
