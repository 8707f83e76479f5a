read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
foreach {control visible} {
  Nets/Power false
  Nets/Ground false
  Instances/Physical/* false
  Layers/* false
} {
  lappend options -display_option [list $control $visible]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE)
