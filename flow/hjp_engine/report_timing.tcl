source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set out $::env(REPORTS_DIR)

# SETUP AT THE SLOW CORNER, HOLD AT THE FAST
report_worst_slack -max -digits 3 > $out/engine_place_timing.rpt
report_tns -max -digits 3 >> $out/engine_place_timing.rpt
report_worst_slack -min -digits 3 >> $out/engine_place_timing.rpt
report_tns -min -digits 3 >> $out/engine_place_timing.rpt
report_design_area >> $out/engine_place_timing.rpt

# CELLS OF THE TOP
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [$box dx] * [$box dy] / double($dbu * $dbu) }]
}
set report [open $out/engine_place_timing.rpt a]
puts $report [format "top cells %d, cell area %.1f um2, row area %.1f um2, rows %.1f%% full" \
  $cells $cell_area $row_area [expr { 100.0 * $cell_area / $row_area }]]
close $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields { slew cap fanout } -digits 3 > $out/engine_place_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 3 > $out/engine_place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/engine_place_drv.rpt

# CONGESTION ESTIMATE
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $out/engine_place_congestion.rpt \
  -verbose
