read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ENGINE_PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]

gui::set_display_controls "Nets/Power" visible $::env(ENGINE_PICTURE_POWER)
gui::set_display_controls "Nets/Ground" visible $::env(ENGINE_PICTURE_POWER)
gui::set_display_controls "Instances/Physical/*" visible false
if { !$::env(ENGINE_PICTURE_POWER) } {
  gui::set_display_controls "Layers/*" visible false
}
# Routing layers named here are drawn over the cells.
if { [info exists ::env(ENGINE_PICTURE_ROUTES)] } {
  foreach layer $::env(ENGINE_PICTURE_ROUTES) {
    gui::set_display_controls "Layers/$layer" visible true
  }
}
gui::fit

# Below about 2000 pixels across the cells are too small to be drawn, so a
# small picture shows the placement density map instead.
foreach {png width} $::env(ENGINE_PICTURE_PNG) {
  gui::set_display_controls "Heat Maps/Placement Density" visible [expr { $width < 2000 }]
  save_image -area $area -width $width $png
}
