read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Layers stay visible where a routed layout is drawn.
set options {}
foreach {control visible} {
  Nets/Power false
  Nets/Ground false
  Instances/Physical/* false
} {
  lappend options -display_option [list $control $visible]
}
if {![info exists ::env(PICTURE_ROUTES)]} {
  lappend options -display_option [list Layers/* false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE)
