read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# WINDOW
# The cells that the ECO added, with a margin of 4 um round them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added {}
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_PREFIX)* [$inst getName]] || [string match $::env(ECO_SCOPE).*wait* [$inst getName]]} {
    lappend added $inst
  }
}
if {[llength $added] == 0} {
  error "no ECO cell in $::env(PICTURE_DEF)"
}
set x_min 1e18
set y_min 1e18
set x_max -1e18
set y_max -1e18
foreach inst $added {
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set area [list [expr {$x_min / $dbu - 4.0}] [expr {max(0.0, $y_min / $dbu - 4.0)}] \
               [expr {$x_max / $dbu + 4.0}] [expr {$y_max / $dbu + 4.0}]]
puts "ECO window $area um, [llength $added] cells"

# Only the wires of nets that reach an added cell are drawn, over every
# placed cell, since a picture taken in batch cannot highlight.
set keep [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set keep [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $keep [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set options {}
foreach {control visible} {
  Nets/Power false
  Nets/Ground false
  Instances/Physical/* false
  Misc/Instances/Names true
} {
  lappend options -display_option [list $control $visible]
}
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE)
