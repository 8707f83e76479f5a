# One corner a session. The flow's own SDC copy names the slow library, so
# the project's constraints are read instead.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/slice_insertion.tcl
read_db $::env(RESULTS_DIR)/$::env(ENGINE_STAGE).odb
source $::env(LAYER_PARASITICS_FILE)
set corner $::env(CORNERS)
set ::clock_tree_built 1
source $::env(ENGINE_SDC_FILE)
set_propagated_clock [all_clocks]
if { [info exists ::env(ENGINE_SPEF)] } {
  read_spef $::env(ENGINE_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LATENCY AND SKEW OF THE TOP'S OWN REGISTERS
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
foreach clock { clk_core clk_ring tck } {
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if { ![get_property [$pin instance] is_macro] } {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  puts [format "register arrival %-8s mean %6.1f ps, late arrival least %6.1f ps, most %6.1f ps, spread %5.1f ps (%d pins)" \
    $clock [mean_clock_arrival $clock $corner] [lindex $arrivals 0] [lindex $arrivals end] \
    [expr { [lindex $arrivals end] - [lindex $arrivals 0] }] [llength $arrivals]]
}

# SLICE CLOCK PINS
# The slice's own registers follow their clock pin by the insertion delay of
# its timing view, which report_clock_latency leaves out.
set slice_lib $::env(ENGINE_SLICE_LIB_[string toupper $corner])
foreach clock { clk_core clk_ring } {
  foreach pin [get_pins u_slice*/$clock] {
    set iterm [$block findITerm [get_full_name $pin]]
    set driver NULL
    foreach candidate [[$iterm getNet] getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    set box [$driver getBBox]
    set pin_box [$iterm getBBox]
    set distance [expr { (abs([$pin_box xMin] - [$box xMin]) + abs([$pin_box yMin] - [$box yMin])) / double($dbu) }]
    set slice_ps [expr { [get_property $pin arrival_max_rise] + [slice_insertion $slice_lib $clock [get_property $pin slew_max]] }]
    puts [format "slice clock pin %-18s arrival %6.1f ps  slew %5.1f ps  %6.1f um from %-20s slice registers %6.1f ps" \
      [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max] \
      $distance [[$driver getInst] getName] $slice_ps]
  }
}

# CLOCK PIN SLEW
# Registers, clock gates, filter macros and slices.
set slews {}
foreach pin [concat [all_registers -clock_pins] [get_pins u_slice*/clk_*] [get_pins -quiet */clk]] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
puts "clock pins: [llength $slews]"
foreach entry [lrange $slews 0 9] {
  puts [format "clock pin slew %6.1f ps  %s" {*}$entry]
}
