# RING INPUTS
# The die times the ring inputs against the reference register that the
# engine's views name, which the fast corner clocks about 5 ps before the
# register that this session takes at the mean arrival. Flat timing of the
# first layout of release 1.2 read +7.3 ps of hold at ring_in_addr[4] where
# this session read +12.0 ps. Every ring input whose first cell reads less
# hold here than ENGINE_RING_HOLD_TARGET gets a delay cell behind that cell,
# which leaves the register's own hold loop as it is.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental
set added 0
foreach port [get_ports ring_in_*] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set first [[lindex [$net getITerms] 0] getInst]
  set output [$first findITerm Y]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    continue
  }
  set pin [get_pins [string map {[ \\[ ] \\]} [$first getName]]/Y]
  if { [get_property $pin slack_min] >= $::env(ENGINE_RING_HOLD_TARGET) } {
    continue
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [get_pins [string map {[ \\[ ] \\]} [$iterm getName]]]
    }
  }
  set box [$first getBBox]
  set label ring_hold_[regsub -all {\W} [get_full_name $port] _]
  insert_buffer -buffer_cell $::env(ENGINE_RING_HOLD_CELL) -load_pins $loads \
    -location [list [expr { [$box xMax] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]] \
    -buffer_name $label -net_name $label
  set old [$output getNet]
  if { [$old getWire] ne "NULL" } {
    odb::dbWire_destroy [$old getWire]
  }
  incr added
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route {*}$::all_args
utl::info FLW 65 "$added ring inputs given a delay cell for hold"
report_worst_slack -min -digits 1
