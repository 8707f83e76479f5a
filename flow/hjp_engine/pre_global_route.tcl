# PORT BUFFERS UNDER THEIR PINS
# Over a slice M7 is the only signal layer, so a port net on M7 runs straight
# down to the spine. Its first cell goes right under the pin, so that the
# net needs no jog in the crowded strip at the slice edge.
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if { [[[lindex [$pin getBoxes] 0] getTechLayer] getName] ne "M7" } {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if { [$inst isFixed] || [[$inst getMaster] isBlock] } {
    continue
  }
  # Where some ports have no buffer, their first cell is logic, which stays
  # by its register.
  if { [info exists ::env(ENGINE_PORT_BUFFERS_ONLY)] && ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set pin_box [$pin getBBox]
  set box [$inst getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax] - [$box dx]) / 2 }]
  if { abs($x - [$box xMin]) > [$box dx] } {
    $inst setLocation $x [$box yMin]
    incr moved
  }
}
utl::info FLW 50 "$moved port cells moved under their M7 pins"
detailed_placement

