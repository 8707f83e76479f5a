# SLICE OUTPUTS WITH SLOW EDGES
# The slice of release 1.4 drives some of its ports from buffers far inside
# it (ar_id[4] from 130 um), and with the top's wire behind the pin those
# edges reached 409 ps at SS in sign-off, over the 320 ps limit. The slice's
# timing view gives the edge at the pin from the load that it sees, so every
# slice output whose slew at the slow corner, at its pin or at any load of
# its net, exceeds ENGINE_SLICE_PIN_SLEW_PS on the open extractor's
# parasitics gets a buffer beside its pin that takes over all of its loads.
# The edge at the far end of a long net counts too: in run v20 a slice
# output that read 272 ps at its pin reached 304 ps at a load 120 um away
# (341 ps in sign-off). A load that the flow holds (the long nets' wire
# buffers) is released for the insertion and held again. Only the new cells
# move, and the nets that they split are routed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
bound_parasitics $work
read_spef -corner $::env(BOUND_LATE_CORNER) $work/extracted.spef

set targets {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    set slew 0
    foreach member [$net getITerms] {
      set pin [get_pins [string map {[ \\[ ] \\]} [$member getName]]]
      set slew [expr { max($slew, [get_property $pin slew_max]) }]
    }
    if { $slew > $::env(ENGINE_SLICE_PIN_SLEW_PS) } {
      lappend targets [list $iterm $slew]
    }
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
  foreach target $targets {
    lassign $target iterm slew
    set net [$iterm getNet]
    set loads {}
    set touched {}
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        lappend loads [get_pins [string map {[ \\[ ] \\]} [$load getName]]]
        if { [[$load getInst] isDoNotTouch] } {
          lappend touched [$load getInst]
          [$load getInst] setDoNotTouch 0
        }
      }
    }
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set label slice_pin_buffer_[incr count]
    insert_buffer -buffer_cell $::env(ENGINE_SLICE_PIN_BUFFER) -load_pins $loads \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name $label -net_name $label
    foreach inst $touched {
      $inst setDoNotTouch 1
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 981 [format "%s: %.0f ps at the slow corner, %s drives its %d loads." \
      [$iterm getName] $slew $label [llength $loads]]
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}
bound_parasitics $work
