source $::env(FLOW_DIR)/common/floorplan_util.tcl

# PIN GROUPS
# From the east end of the south edge, which faces the spine for u_slice0:
# the memory port toward the centre channel, probe and result beside it,
# then BIST, ring and test.
set pin_groups {
  clock_core {clk_core rst_core_n}
  memory     {ar_* r_*}
  probe      {wake probe_*}
  result     {res_*}
  bist       {mbist_*}
  ring       {clk_ring rst_ring_n ring_in_* ring_out_*}
  test       {test_mode scan_en scan_in* scan_out*}
}

# Both vertical layers below the top's M7 carry pins, each on every second
# track, so that the router has a free track beside every pin on its way in.
set pin_layers {M5 M3}
set track_step 2
set pin_depth 0.084      ;# M5's least area at its least width, used on M3 too
set group_gap 1.0
set corner_gap 2.0

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die_urx [[$block getDieArea] xMax]

# SORT PORTS INTO GROUPS
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_ports [$bterm getName]
}

set placed {}
set ordered {}
foreach {group patterns} $pin_groups {
  set members {}
  foreach pattern $patterns {
    set matched {}
    foreach name $signal_ports {
      if {[string match $pattern $name] && ![dict exists $placed $name]} {
        lappend matched $name
        dict set placed $name $group
      }
    }
    lappend members {*}[lsort -command compare_port_names $matched]
  }
  if {[llength $members] == 0} {
    utl::error FLW 910 "Pin group $group matches no port."
  }
  lappend ordered $group $members
}
foreach name $signal_ports {
  if {![dict exists $placed $name]} {
    utl::error FLW 911 "Port $name is in no pin group."
  }
}

# TRACKS OF EACH PIN LAYER
# Positions are kept in database units. A layer's next free position is
# the first of its tracks at or west of its limit.
set offset {}
set pitch {}
set limit {}
set start [expr {$die_urx - round($corner_gap * $dbu)}]
foreach layer $pin_layers {
  set xs [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
  dict set offset $layer [lindex $xs 0]
  dict set pitch $layer [expr {[lindex $xs 1] - [lindex $xs 0]}]
  dict set limit $layer $start
}

# PLACE WEST FROM THE EAST END
# Each pin takes whichever layer has the easternmost free track, so the two
# layers interleave along the edge.
foreach {group members} $ordered {
  set group_east ""
  foreach name $members {
    set best ""
    foreach layer $pin_layers {
      set layer_offset [dict get $offset $layer]
      set layer_pitch [dict get $pitch $layer]
      set x [expr {$layer_offset + (([dict get $limit $layer] - $layer_offset) / $layer_pitch) * $layer_pitch}]
      if {$best eq "" || $x > $best_x} {
        set best $layer
        set best_x $x
      }
    }
    if {$best_x < round($corner_gap * $dbu)} {
      utl::error FLW 913 "The pins do not fit on the south edge; group $group reaches its west end."
    }
    set width [expr {[[$tech findLayer $best] getWidth] / double($dbu)}]
    place_pin -pin_name $name -layer $best -location [list [expr {$best_x / double($dbu)}] 0] \
      -pin_size [list $width $pin_depth] -force_to_die_boundary
    dict set limit $best [expr {$best_x - $track_step * [dict get $pitch $best]}]
    if {$group_east eq ""} {
      set group_east $best_x
    }
    set group_west $best_x
  }
  utl::info FLW 912 [format "Pin group %s: %d pins from %.3f to %.3f um, %.2f to %.2f um from the east end." \
    $group [llength $members] [expr {$group_west / double($dbu)}] [expr {$group_east / double($dbu)}] \
    [expr {($die_urx - $group_east) / double($dbu)}] [expr {($die_urx - $group_west) / double($dbu)}]]
  foreach layer $pin_layers {
    dict set limit $layer [expr {min([dict get $limit $layer], $group_west - round($group_gap * $dbu))}]
  }
}
