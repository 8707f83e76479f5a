source $::env(ENGINE_FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc insts_of_master { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $found]
}

# SLICES
set slices [insts_of_master $block hjp_slice]
if { [llength $slices] != 4 } {
  utl::error FLW 1 "expected 4 hjp_slice instances, found [llength $slices]"
}
foreach inst $slices {
  set name [$inst getName]
  if { ![info exists ::fp(slice,$name)] } {
    utl::error FLW 2 "no place in the floorplan for slice $name"
  }
  lassign $::fp(slice,$name) x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# FILTER MACROS
# Sorted by name, the first two are copy A (lane 0) and the last two copy B.
set rams [insts_of_master $block fakeram_256x128]
if { [llength $rams] != [llength $::fp(ram_slots)] } {
  utl::error FLW 3 "expected [llength $::fp(ram_slots)] filter macros, found [llength $rams]"
}
foreach inst $rams slot $::fp(ram_slots) {
  lassign $slot pair orient x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "filter macro [$inst getName]: copy $pair, $orient at ($x, $y)"
}

# CHECK
foreach inst [concat $slices $rams] {
  set box [$inst getBBox]
  puts [format "%-40s %-6s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
