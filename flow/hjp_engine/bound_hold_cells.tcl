# HOLD LEFT UNDER THE BOUND
# The bound rounds can leave a register input that misses hold at factor 0
# while its setup at factor 2 is too close to the rounds' setup margin for
# the repair to buffer it (u_mem_port0.r_data_q[217] in run v7: hold -5.3 ps,
# setup +28.0 ps). Each such input gets one small buffer in front of it when
# its setup slack exceeds BOUND_HOLD_SETUP_ROOM, which covers the buffer's
# delay at the slow corner with doubled coupling. Only the new cells move,
# and the nets that they split are routed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set room $::env(BOUND_HOLD_SETUP_ROOM)

set targets {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if { [get_property $pin slack_max] > $room } {
    lappend targets $pin
  } else {
    utl::warn FLW 966 [format "%s: hold %.1f ps, setup %.1f ps leaves no room for a buffer." \
      [get_full_name $pin] [get_property $pin slack_min] [get_property $pin slack_max]]
  }
}

if { [llength $targets] > 0 } {
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  set count 0
  foreach pin $targets {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    set old [$iterm getNet]
    set box [[$iterm getInst] getBBox]
    set label bound_hold_[incr count]
    insert_buffer -buffer_cell $::env(BOUND_HOLD_CELL) -load_pins $pin \
      -location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]] \
      -buffer_name $label -net_name $label
    if { [$old getWire] ne "NULL" } {
      odb::dbWire_destroy [$old getWire]
    }
    utl::info FLW 967 "$name: $label inserted for hold."
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route {*}$::all_args

  bound_parasitics $work
  utl::info FLW 968 [format "After %d hold buffers: setup %.1f ps at factor 2, hold %.1f ps at factor 0." \
    $count [sta::worst_slack -max] [sta::worst_slack -min]]
  report_checks -path_delay min -format end -group_path_count 10
  file delete $work/extracted.spef $work/routed.def
}
