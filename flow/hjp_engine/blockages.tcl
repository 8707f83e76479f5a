source $::env(ENGINE_FLOORPLAN_TCL)

# ROUTING BLOCKAGES OVER THE SLICES
# Over a slice the top routes on M7 only. These obstructions come after the
# grid, so that the M6 to M7 vias onto the slices' supply pins are not refused.
# On a layer that holds slice pins the obstruction stops short of the pin
# band, so that the router can still reach the pins from the spine. Where a
# slice lies along the core edge the blockage reaches the die edge, or the
# router runs the memory buses sideways through the margin.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set pin_clearance [expr { round(0.5 * $dbu) }]
set near [expr { round(0.1 * $dbu) }]
set die [$block getDieArea]
set core [$block getCoreArea]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "hjp_slice" } {
    continue
  }
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set edges [list $x1 $y1 $x2 $y2]
  if { $x1 - [$core xMin] < $near } { set x1 [$die xMin] }
  if { $y1 - [$core yMin] < $near } { set y1 [$die yMin] }
  if { [$core xMax] - $x2 < $near } { set x2 [$die xMax] }
  if { [$core yMax] - $y2 < $near } { set y2 [$die yMax] }

  array unset band
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in { POWER GROUND } } {
      continue
    }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    set rect [$iterm getBBox]
    if { ![info exists band($layer)] } {
      set band($layer) [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    } else {
      lassign $band($layer) bx1 by1 bx2 by2
      set band($layer) [list [expr { min($bx1, [$rect xMin]) }] [expr { min($by1, [$rect yMin]) }] \
        [expr { max($bx2, [$rect xMax]) }] [expr { max($by2, [$rect yMax]) }]]
    }
  }

  foreach name { M1 M2 M3 M4 M5 M6 } {
    set ox1 $x1
    set oy1 $y1
    set ox2 $x2
    set oy2 $y2
    if { [info exists band($name)] } {
      lassign $band($name) bx1 by1 bx2 by2
      lassign $edges ex1 ey1 ex2 ey2
      if { $by1 == $ey1 } { set oy1 [expr { $by2 + $pin_clearance }] }
      if { $by2 == $ey2 } { set oy2 [expr { $by1 - $pin_clearance }] }
      if { $bx1 == $ex1 } { set ox1 [expr { $bx2 + $pin_clearance }] }
      if { $bx2 == $ex2 } { set ox2 [expr { $bx1 - $pin_clearance }] }
    }
    odb::dbObstruction_create $block [$tech findLayer $name] $ox1 $oy1 $ox2 $oy2
  }
  puts "routing blockage M1 to M6 over [$inst getName]"
}
