set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first, because the first library sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes $::env(SYNTH_RTL)

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the register-by-register checks of sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -rebuild parities

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_HELPERS) $::env(SYNTH_SDC)
# Sign-off counts the port budgets from the registers' mean clock arrival.
# A zero latency makes synthesis count them the same way, where it would
# otherwise add the estimated tree to every output path.
set_clock_latency 0 [all_clocks]

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v

# SUMMARY
set count 0
set area 0.0
set flops 0
array set by_vt {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [get_property $cell is_hierarchical]} {
    continue
  }
  incr count
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    incr by_vt($vt)
  }
}
set summary [open $out/$top.stat w]
puts $summary "cells $count"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary "flops $flops"
foreach vt {L R SL} {
  puts $summary [format "share_%s %.3f" $vt [expr {double($by_vt($vt)) / max($count, 1)}]]
}
close $summary
