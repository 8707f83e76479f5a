source $::env(FLOW_DIR)/common/floorplan_util.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl

# HOLD AFTER ROUTING
# ar_ready and res_ready select the regfiles' read addresses in the cycle
# that they arrive, and the regfiles are clocked after the registers at the
# fast corner. Hold repair pads the shared port nets, which costs setup at
# the scoreboard and at the clock gate enables, so it gives up there. A
# buffer in front of the failing pin alone delays nothing else. The window
# is narrow (a buffer costs about twice as much setup at the slow corner as
# it gives hold at the fast one), and global route misjudges both by more
# than that, so this is done here on extracted wires. Each round buffers
# every endpoint that is short of the target, routes, and takes a buffer out
# again where it left setup under its floor, unless it turned a hold miss
# into a pass with setup still met.
set hold_target $::env(HOLD_ROUTED_TARGET)
set setup_floor $::env(HOLD_ROUTED_SETUP_FLOOR)
set cell $::env(HOLD_ROUTED_BUFFER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef

define_process_corner -ext_model_index 0 X
set added 0
set inserted {}
set given_up {}
for {set round 1} {$round <= 6} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }

  # Buffers of the last round that cost too much setup
  set undone {}
  foreach {pin buffer before} $inserted {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    set cured [expr {$before < 0 && $hold >= 0 && $setup >= 0}]
    if {$setup < $setup_floor && !$cured} {
      lappend undone $pin $buffer
      utl::warn FLW 951 [format "%s: a buffer leaves %.1f ps of hold and %.1f ps of setup, so it is taken out." \
        [get_full_name $pin] $hold $setup]
    } else {
      incr added
    }
  }
  set inserted {}
  if {[llength $undone] > 0} {
    global_route -start_incremental
    foreach {pin buffer} $undone {
      set inst [$block findInst $buffer]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $input
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
      }
      lappend given_up [get_full_name $pin]
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
    continue
  }
  if {$round == 6} {
    break
  }

  set short {}
  set names {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$path pin]
    set name [get_full_name $pin]
    if {[get_property $pin is_port] || $name in $given_up || $name in $names} {
      continue
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    lappend names $name
    lappend short $pin $hold
    utl::info FLW 950 [format "Round %d: %s hold %.1f ps, setup %.1f ps." $round $name $hold $setup]
  }
  if {[llength $short] == 0} {
    break
  }

  # Only the new buffers may move, so that no other wire goes stale.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  foreach {pin before} $short {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [iterm_center $iterm] x y
    set label hold_[regsub -all {\W} [get_full_name $pin] _]_$round
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $label -net_name $label
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend inserted $pin [$buffer getName] $before
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}
utl::info FLW 952 "$added hold buffers after routing."
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
file delete $spef

# METAL ON UNUSED INPUT PINS
# Inputs that the slice does not read (unused bits of r_data and probe_hash)
# get no wire, so their pins would be labels without metal in the GDS, and a
# wire of the top ending there would float. Each gets a wire of its own that
# covers its pin.
set covered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$net getWire] ne "NULL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set half [expr {[$layer getWidth] / 2}]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set wire [odb::dbWire_create $net]
      set encoder [odb::dbWireEncoder]
      $encoder begin $wire
      $encoder newPath $layer ROUTED
      $encoder addPoint $x [expr {[$box yMin] + $half}]
      $encoder addPoint $x [expr {[$box yMax] - $half}]
      $encoder end
      incr covered
    }
  }
}
utl::info FLW 953 "$covered unused input pins covered with metal."
