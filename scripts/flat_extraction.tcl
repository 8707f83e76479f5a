# LAYOUT
read_lef $::env(EXTRACT_TECH_LEF)
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# CUT RESISTANCE
# The tech LEF gives no via resistance, so each cut layer takes the value of
# the platform's RC settings, which are in kilohms.
set tech [ord::get_db_tech]
set settings [open $::env(EXTRACT_RC_SETTINGS)]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    puts "cut layer $layer [expr {$kilohms * 1000.0}] ohm"
  }
}
close $settings

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "EXTRACTION DONE"
