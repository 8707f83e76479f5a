# PORT BUFFERS BESIDE THEIR PINS
# Each port's buffer goes to the legal point nearest its pin. A pin over a
# slice has no rows under it, so its buffer goes into the spine straight
# across the slice from the pin, and the pin's wire runs straight on the top
# layer. It stands ENGINE_PORT_SETBACK_UM from the slice's edge: the first
# rows under a north slice carry the buses into the slice's pins, and a row
# of port buffers there left 32 gcell edges over capacity. The buffers are
# made FIRM, so that legalization leaves them. The timing repairs may still
# replace a port's buffer with their own beside the same pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend blocks [$inst getBBox]
  }
}

proc port_buffer {bterm} {
  set net [$bterm getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1 } {
    return NULL
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if { [$inst isFixed] || ![string match BUF* [[$inst getMaster] getName]] } {
    return NULL
  }
  return $inst
}

set placed {}
foreach bterm [$block getBTerms] {
  set inst [port_buffer $bterm]
  if { $inst eq "NULL" } {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr { ([$pin xMin] + [$pin xMax] - $width) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax] - $height) / 2 }]
  set x [expr { max([$core xMin], min($x, [$core xMax] - $width)) }]
  set y [expr { max([$core yMin], min($y, [$core yMax] - $height)) }]
  foreach box $blocks {
    if { $x + $width <= [$box xMin] || $x >= [$box xMax] || $y + $height <= [$box yMin] || $y >= [$box yMax] } {
      continue
    }
    # Off the block on the side away from the pin's edge
    set die [$block getDieArea]
    set from_top [expr { [$die yMax] - [$pin yMax] }]
    set from_bottom [expr { [$pin yMin] - [$die yMin] }]
    set setback [expr { round($::env(ENGINE_PORT_SETBACK_UM) * [$block getDbUnitsPerMicron]) }]
    if { $from_top <= $from_bottom } {
      set y [expr { [$box yMin] - $height - $setback }]
    } else {
      set y [expr { [$box yMax] + $setback }]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend placed $inst
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus FIRM
}
utl::info FLW 970 "[llength $placed] port buffers placed beside their pins and held."
