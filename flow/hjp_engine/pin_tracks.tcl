# TRACKS FOR OFF-GRID SLICE PINS
# A slice with pins on two vertical layers cannot have both on the top's
# tracks once it is mirrored (the floorplan report names the layer). The
# router reaches a block pin only along a track, so each such layer gets a
# second track pattern over the span of the pins that miss the first one.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc on_pattern { grid position } {
  for { set i 0 } { $i < [$grid getNumGridPatternsX] } { incr i } {
    lassign [$grid getGridPatternX $i] origin count step
    if { $position >= $origin && ($position - $origin) % $step == 0 &&
         ($position - $origin) / $step < $count } {
      return 1
    }
  }
  return 0
}

array unset missed
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "hjp_slice" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    if { $mpin eq "" } {
      continue
    }
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    if { [$layer getDirection] ne "VERTICAL" } {
      continue
    }
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    if { ![on_pattern [$block findTrackGrid $layer] $x] } {
      lappend missed([$layer getName]) $x
    }
  }
}

foreach name [array names missed] {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set step [lindex [$grid getGridPatternX 0] 2]
  set positions [lsort -integer $missed($name)]
  set origin [lindex $positions 0]
  set count [expr { ([lindex $positions end] - $origin) / $step + 1 }]
  foreach position $positions {
    if { ($position - $origin) % $step != 0 } {
      utl::error FLW 40 "$name pins off the top's tracks are not on one pitch"
    }
  }
  $grid addGridPatternX $origin $count $step
  utl::info FLW 41 [format "%d %s pins off the tracks: %d more tracks from x = %.3f" \
    [llength $positions] $name $count [expr { $origin / double($dbu) }]]
}
