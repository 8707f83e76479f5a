# RESULT MERGE OUTPUT STAGE BESIDE THE RESULT PINS
# The merge's output registers drive the west result pins with 500 ps of
# output delay taken from the cycle. They are kept in a region at the west
# end of the spine, as tall as the result pins' span and
# ENGINE_MERGE_REGION_UM wide, so that the long wire lies on the path into
# them, which has the whole cycle. The region starts
# ENGINE_MERGE_REGION_GAP_UM from the core's edge, so that the result pins'
# own buffers stand between it and the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if { $::env(ENGINE_MERGE_CELLS) ne "" } {
  set low {}
  set high {}
  foreach bterm [$block getBTerms] {
    if { ![string match m_axis_result_* [$bterm getName]] } {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend low [$box yMin]
    lappend high [$box yMax]
  }
  if { [llength $low] == 0 } {
    utl::error FLW 971 "No result pins for the merge region."
  }
  set x_low [expr { [$core xMin] + round($::env(ENGINE_MERGE_REGION_GAP_UM) * $dbu) }]
  set x_high [expr { $x_low + round($::env(ENGINE_MERGE_REGION_UM) * $dbu) }]
  set region [odb::dbRegion_create $block merge_output]
  odb::dbBox_create $region $x_low [tcl::mathfunc::min {*}$low] $x_high [tcl::mathfunc::max {*}$high]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region merge_output]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $::env(ENGINE_MERGE_CELLS) {
      if { [string match $pattern [$inst getName]] } {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if { $members == 0 } {
    utl::error FLW 975 "No cell matches $::env(ENGINE_MERGE_CELLS) for the merge output region."
  }
  utl::info FLW 972 [format "Merge output region x %.2f to %.2f um, y %.2f to %.2f um, %d cells." \
    [expr { $x_low / double($dbu) }] [expr { $x_high / double($dbu) }] \
    [expr { [tcl::mathfunc::min {*}$low] / double($dbu) }] [expr { [tcl::mathfunc::max {*}$high] / double($dbu) }] $members]
}

# SKID BUFFERS BY THE SLICES
# Held alone, the output stage drew the merge's skid registers west with it,
# which lengthened every slice's result bus into them. They stay in the
# part of the spine where the placer put them before (ENGINE_MERGE_SKID_UM,
# x from and to), so that the long wire lies between the skid registers and
# the output stage, one 256-bit bus with the whole cycle. The region keeps
# ENGINE_MERGE_SKID_CLEAR_UM from each slice, because other cells may not
# enter it, and the strips along the slices carry the port buffers and the
# buses into the slices' pins.
if { $::env(ENGINE_MERGE_SKID_CELLS) ne "" } {
  set spine_low [$core yMin]
  set spine_high [$core yMax]
  set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
  set reach [expr { 2 * $dbu }]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    # The slices lie along the core's north and south edges, the filter
    # macros inside the spine.
    set box [$inst getBBox]
    if { [$box yMin] > [$core yMin] + $reach && [$box yMax] < [$core yMax] - $reach } {
      continue
    }
    if { [$box yMax] < $middle } {
      set spine_low [expr { max($spine_low, [$box yMax]) }]
    } else {
      set spine_high [expr { min($spine_high, [$box yMin]) }]
    }
  }
  lassign $::env(ENGINE_MERGE_SKID_UM) skid_from skid_to
  set clear [expr { round($::env(ENGINE_MERGE_SKID_CLEAR_UM) * $dbu) }]
  set spine_low [expr { $spine_low + $clear }]
  set spine_high [expr { $spine_high - $clear }]
  set skid_region [odb::dbRegion_create $block merge_skid]
  odb::dbBox_create $skid_region [expr { round($skid_from * $dbu) }] $spine_low [expr { round($skid_to * $dbu) }] $spine_high
  $skid_region setRegionType INCLUSIVE
  set skid_group [odb::dbGroup_create $skid_region merge_skid]
  set skid_members 0
  foreach inst [$block getInsts] {
    if { [string match $::env(ENGINE_MERGE_SKID_CELLS) [$inst getName]] } {
      $skid_group addInst $inst
      incr skid_members
    }
  }
  if { $skid_members == 0 } {
    utl::error FLW 974 "No cell matches $::env(ENGINE_MERGE_SKID_CELLS) for the skid region."
  }
  utl::info FLW 973 [format "Merge skid region x %.2f to %.2f um, y %.2f to %.2f um, %d cells." \
    $skid_from $skid_to [expr { $spine_low / double($dbu) }] [expr { $spine_high / double($dbu) }] $skid_members]
}
