set ::macro_grid_x 0.054   ;# placement site
set ::macro_grid_y 0.048   ;# M4 track, where the macro pins lie
set ::hold_buffers_per_input 5

proc snap_down {value grid} {
  return [format %.3f [expr {floor($value / $grid + 1e-6) * $grid}]]
}

proc snap_up {value grid} {
  return [format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]]
}

proc find_block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend found $inst
    }
  }
  return $found
}

proc compare_macros {a b} {
  set height_a [[$a getMaster] getHeight]
  set height_b [[$b getMaster] getHeight]
  if {$height_a != $height_b} {
    return [expr {$height_a < $height_b ? -1 : 1}]
  }
  return [string compare [$a getName] [$b getName]]
}

proc signal_inputs {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# Channel beside a macro's pin edge: both halos and a strip wide enough for
# the hold buffers of every macro input that it faces.
proc macro_channel_um {halo} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
  set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
  set strip 0.0
  foreach inst [find_block_instances] {
    set master [$inst getMaster]
    set area [expr {[signal_inputs $master] * $::hold_buffers_per_input * $buffer_area}]
    set width [expr {$area / ([$master getHeight] / double($dbu))}]
    set strip [expr {max($strip, $width)}]
  }
  set channel [expr {2.0 * $halo + $strip + $::env(MACRO_CHANNEL_LOGIC_UM)}]
  return [snap_up $channel $::macro_grid_x]
}

# Bus bits in index order, after their bus name.
proc compare_port_names {a b} {
  set base_a $a
  set base_b $b
  set index_a -1
  set index_b -1
  regexp {^(.*)\[(\d+)\]$} $a -> base_a index_a
  regexp {^(.*)\[(\d+)\]$} $b -> base_b index_b
  set order [string compare $base_a $base_b]
  if {$order != 0} {
    return $order
  }
  return [expr {$index_a - $index_b}]
}
