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

set pin_layer M5
set pin_pitch 0.096      ;# two M5 tracks, one free between pins
set group_gap 1.0
set corner_gap 2.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_urx [expr {[$die xMax] / double($dbu)}]
set track_offset 0.012
set track_pitch 0.048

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

# PLACE WEST FROM THE EAST END
set x [expr {$die_urx - $corner_gap}]
foreach {group members} $ordered {
  foreach name $members {
    set track [expr {floor(($x - $track_offset) / $track_pitch)}]
    set x [format %.3f [expr {$track_offset + $track * $track_pitch}]]
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x - $pin_pitch}]
  }
  utl::info FLW 912 "Pin group $group: [llength $members] pins, west end at $x um."
  set x [expr {$x + $pin_pitch - $group_gap}]
}
if {$x < $corner_gap} {
  utl::error FLW 913 "The pins need [format %.1f [expr {$die_urx - $x}]] um of the south edge."
}
