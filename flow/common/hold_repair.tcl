# HOLD REPAIR BY ENDPOINT CLASS
# Functional endpoints are repaired to HOLD_SLACK_MARGIN. The scan inputs
# are cut from that pass and repaired on their own to SCAN_HOLD_SLACK_MARGIN,
# because a shift path joins two neighbouring flops, its hold at sign-off
# reads within a few ps of the flow, and the functional margin would put a
# buffer into most links of every chain.
proc repair_timing_by_class { args } {
  set scan_inputs [get_pins -hierarchical */SI]
  if { [llength $scan_inputs] == 0 } {
    utl::error FLW 941 "No scan inputs found before hold repair."
  }
  set_false_path -hold -to $scan_inputs
  repair_timing_helper {*}$args
  unset_path_exceptions -hold -to $scan_inputs

  set margin $::env(SCAN_HOLD_SLACK_MARGIN)
  log_cmd repair_timing -hold -hold_margin $margin -verbose

  set worst 1e9
  foreach pin $scan_inputs {
    set worst [expr { min($worst, [get_property $pin slack_min]) }]
  }
  utl::info FLW 943 [format "%d scan inputs repaired to %.1f ps, worst %.1f ps." \
    [llength $scan_inputs] $margin $worst]
}
