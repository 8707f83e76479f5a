# SLICE SCAN OUTPUTS
# The flow's constraints hold the slices' scan outputs at their functional
# value, so repair leaves their nets alone, but in shift they toggle, and the
# slice's timing view gives them the drive of a small gate. Each gets a
# buffer beside its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added 0
foreach pin [get_pins -quiet u_slice*/scan_out*] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set loads {}
  foreach other [$net getITerms] {
    if { [$other isInputSignal] } {
      lappend loads [get_pins [string map {[ \\[ ] \\]} [$other getName]]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]]
  }
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set label scan_out_buffer_[regsub -all {\W} [get_full_name $pin] _]
  insert_buffer -buffer_cell $::env(ENGINE_SCAN_OUT_BUFFER) -load_pins $loads -location [list $x $y] \
    -buffer_name $label -net_name $label
  incr added
}
utl::info FLW 62 "$added slice scan outputs buffered at their pins"
