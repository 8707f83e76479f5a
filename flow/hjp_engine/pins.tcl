source $::env(ENGINE_FLOORPLAN_TCL)

proc bit_order { a b } {
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $a _ name_a bit_a
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $b _ name_b bit_b
  set by_name [string compare $name_a $name_b]
  if { $by_name != 0 } {
    return $by_name
  }
  return [expr { ($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b) }]
}

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if { $names eq {} } {
    utl::error FLW 10 "no port matches $patterns"
  }
  return [lsort -command bit_order -unique $names]
}

# Track positions in lo..hi along the edge, less those under a strap.
proc free_slots { layer_name edge lo hi } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr { $edge in { top bottom } }]
  set positions [expr { $vertical ? [$grid getGridX] : [$grid getGridY] }]
  # The global router counts the first track beside a strap as blocked, and
  # a pin there has no way out over a slice, so that track stays free too.
  set clearance [expr { [$layer getSpacing] + [$layer getWidth] / 2 + [$layer getPitch] }]

  set blocked {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni { POWER GROUND } } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name } {
          continue
        }
        if { $vertical } {
          lappend blocked [list [expr { [$wire xMin] - $clearance }] [expr { [$wire xMax] + $clearance }]]
        } else {
          lappend blocked [list [expr { [$wire yMin] - $clearance }] [expr { [$wire yMax] + $clearance }]]
        }
      }
    }
  }

  set slots {}
  set lo_dbu [expr { round($lo * $dbu) }]
  set hi_dbu [expr { round($hi * $dbu) }]
  foreach position $positions {
    if { $position < $lo_dbu || $position > $hi_dbu } {
      continue
    }
    set free 1
    foreach span $blocked {
      if { $position >= [lindex $span 0] && $position <= [lindex $span 1] } {
        set free 0
        break
      }
    }
    if { $free } {
      lappend slots $position
    }
  }
  return $slots
}

# Pins are placed after the grid, evenly over their regions and clear of the
# supply straps on their layer. The memory ports fill about half of the free
# M7 tracks over their slices, so a placer that packs them toward their
# loads overflows M7 there.
proc place_group { key layer_name patterns { skip_key "" } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign $::fp(pins,$key) edge lo hi
  set names [port_names $patterns]
  set slots [free_slots $layer_name $edge $lo $hi]
  if { $skip_key ne "" } {
    lassign $::fp(pins,$skip_key) skip_edge skip_lo skip_hi
    set slots [lmap slot $slots {
      expr { $slot >= round($skip_lo * $dbu) && $slot <= round($skip_hi * $dbu) ? [continue] : $slot }
    }]
  }
  set count [llength $names]
  set room [llength $slots]
  if { $count > $room } {
    utl::error FLW 11 "$key: $count pins for $room free tracks on $layer_name"
  }

  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr { [$layer getWidth] / double($dbu) }]
  set length 0.4
  set step [expr { double($room) / $count }]
  for { set i 0 } { $i < $count } { incr i } {
    set position [expr { [lindex $slots [expr { int(($i + 0.5) * $step) }]] / double($dbu) }]
    switch $edge {
      top    { set location [list $position [expr { [$die yMax] / double($dbu) }]] }
      bottom { set location [list $position [expr { [$die yMin] / double($dbu) }]] }
      left   { set location [list [expr { [$die xMin] / double($dbu) }] $position] }
    }
    if { $edge in { top bottom } } {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
  }
  puts [format "pins %-12s %4d on %s, %5d free tracks, every %.2f" $key $count $layer_name $room $step]
}

# NORTH
place_group m_axi_mem0_ M7 m_axi_mem0_*
place_group m_axi_mem1_ M7 m_axi_mem1_*
place_group north_clock M7 { clk_core rst_core_n }

# SOUTH
# The clock nets carry wider rules, so the clocks and their resets go on the
# open tracks of the centre channel, and the ring and TAP data beside it.
place_group south_clock M7 { clk_ring rst_ring_n tck trst_n }
place_group south M7 { ring_* tms tdi tdo } south_clock

# WEST
place_group probe M4 s_axis_probe_*
place_group result M4 m_axis_result_*
place_group scan M4 { scan_* test_mode }
