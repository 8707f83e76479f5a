source $::env(FLOW_DIR)/common/floorplan_util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

lassign $::env(MACRO_ROWS_HALO_X) halo_x

# MACRO ORDER
# The entry stores (64x64) go to the memory-port end, where compare and issue
# sit, and the result FIFO (128x64) follows to the west. Within a kind the
# instance name decides.
set macros [lsort -command compare_macros [find_block_instances]]
if {[llength $macros] == 0} {
  utl::error FLW 900 "No macro in the slice."
}

# ROW ALONG THE NORTH EDGE
# Every macro is R0, so its pins (all on its west edge) face the channel
# and the logic to the west. The first one is flush with the east edge of
# the core. A channel holds the halos on both sides and a strip for the
# hold buffers of the macro inputs.
set channel [macro_channel_um $halo_x]
set x_right $core_urx
foreach inst $macros {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [snap_down [expr {$x_right - $width}] $::macro_grid_x]
  set y [snap_down [expr {$core_ury - $height}] $::macro_grid_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
  utl::info FLW 901 "Macro [$inst getName] ([$master getName]) at $x $y R0."
  set x_right [expr {$x - $channel}]
}
