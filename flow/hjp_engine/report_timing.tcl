source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ENGINE_STAGE)
load_design $stage.odb $stage.sdc
set out $::env(REPORTS_DIR)/engine_$::env(ENGINE_REPORT_NAME)

# Behind the tree the port budgets count from the mean clock arrival.
if { $stage ne "3_place" } {
  set ::clock_tree_built 1
  source $::env(ENGINE_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# PARASITICS
# A routed stage is extracted, and each corner reads the file on its own.
if { [string match 5_* $stage] || [string match 6_* $stage] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef ${out}.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${out}.spef
  }
} else {
  estimate_parasitics -placement
}

# SETUP AT THE SLOW CORNER, HOLD AT THE FAST
report_worst_slack -max -digits 3 > ${out}_timing.rpt
report_tns -max -digits 3 >> ${out}_timing.rpt
report_worst_slack -min -digits 3 >> ${out}_timing.rpt
report_tns -min -digits 3 >> ${out}_timing.rpt
report_design_area >> ${out}_timing.rpt

# CELLS OF THE TOP
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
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
set report [open ${out}_timing.rpt a]
puts $report [format "top cells %d, cell area %.1f um2, row area %.1f um2, rows %.1f%% full" \
  $cells $cell_area $row_area [expr { 100.0 * $cell_area / $row_area }]]
close $report

# PATHS
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields { slew cap fanout } -digits 3 > ${out}_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields { slew cap fanout } -digits 3 > ${out}_hold_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
  -format end -digits 1 > ${out}_setup_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1 \
  -format end -digits 1 > ${out}_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${out}_drv.rpt

# CONGESTION ESTIMATE
if { $stage eq "3_place" } {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_report_file ${out}_congestion.rpt -verbose
}
